# =============================================================================
# clock_image.py : picture of the clock trees of a final database
# =============================================================================
#
# openroad -python -exit scripts/clock_image.py FINAL.odb OUT.png
#
# Die outline and SRAMs in grey, the ungated trunk in red, the trees below
# the clock gates in blue, the gates as green squares and the delay cells of
# the port alignment and the setup skew step as orange squares. Each clock
# cell is joined to the clock cells that it drives; register leaves are not
# drawn.

import struct
import sys
import zlib

import odb

WIDTH = 1600
BACKGROUND = (255, 255, 255)
GREY = (170, 170, 170)
RED = (200, 30, 30)
BLUE = (40, 80, 200)
GREEN = (20, 150, 40)
ORANGE = (240, 140, 0)


def is_gate(master):
    return "lgcp" in master.getName()


def is_clock_cell(inst):
    name = inst.getMaster().getName()
    return name.startswith("sg13g2_buf_") or name.startswith("sg13g2_dlygate") or is_gate(inst.getMaster())


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_image.py FINAL.odb OUT.png")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = (WIDTH - 1) / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = bytearray(BACKGROUND * (WIDTH * height))

    def plot(x, y, colour):
        px = int((x - die.xMin()) * scale)
        py = height - 1 - int((y - die.yMin()) * scale)
        if 0 <= px < WIDTH and 0 <= py < height:
            offset = (py * WIDTH + px) * 3
            pixels[offset:offset + 3] = bytes(colour)

    def line(x0, y0, x1, y1, colour):
        steps = max(1, int(max(abs(x1 - x0), abs(y1 - y0)) * scale))
        for step in range(steps + 1):
            plot(x0 + (x1 - x0) * step / steps, y0 + (y1 - y0) * step / steps, colour)

    def square(x, y, colour, size):
        for dx in range(-size, size + 1):
            for dy in range(-size, size + 1):
                plot(x + dx / scale, y + dy / scale, colour)

    def outline(box, colour):
        line(box.xMin(), box.yMin(), box.xMax(), box.yMin(), colour)
        line(box.xMax(), box.yMin(), box.xMax(), box.yMax(), colour)
        line(box.xMax(), box.yMax(), box.xMin(), box.yMax(), colour)
        line(box.xMin(), box.yMax(), box.xMin(), box.yMin(), colour)

    outline(die, GREY)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            outline(inst.getBBox(), GREY)

    # The trees from the clock ports downward, gated below a clock gate
    def pin_xy(iterm):
        found, x, y = iterm.getAvgXY()
        return (x, y) if found else iterm.getInst().getLocation()

    drawn = 0
    queue = []
    for bterm in block.getBTerms():
        if bterm.getName() in ("core_clk", "fabric_clk") and bterm.getNet() is not None:
            queue.append((bterm.getNet(), False, bterm.getBBox()))
    seen = set()
    while queue:
        net, gated, box = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        x0 = (box.xMin() + box.xMax()) // 2 if box is not None else None
        y0 = (box.yMin() + box.yMax()) // 2 if box is not None else None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                x0, y0 = pin_xy(iterm)
        if x0 is None:
            sys.exit(f"clock_image: clock net {net.getName()} has neither a driver pin nor a port shape")
        for iterm in net.getITerms():
            sink = iterm.getInst()
            if not iterm.isInputSignal() or not (is_clock_cell(sink) or sink.getMaster().isBlock()):
                continue
            x1, y1 = pin_xy(iterm)
            line(x0, y0, x1, y1, BLUE if gated else RED)
            drawn += 1
            following = output_net(sink) if is_clock_cell(sink) else None
            if following is not None:
                queue.append((following, gated or is_gate(sink.getMaster()), None))
    marks = 0
    for inst in block.getInsts():
        x, y = inst.getLocation()
        if is_gate(inst.getMaster()):
            square(x, y, GREEN, 2)
            marks += 1
        elif inst.getName().startswith(("portdelay_", "skewdelay_")):
            square(x, y, ORANGE, 3)
            marks += 1
    write_png(sys.argv[2], pixels, WIDTH, height)
    print(f"clock_image: {drawn} clock connections and {marks} marked cells in {sys.argv[2]}")
    if drawn == 0:
        sys.exit("clock_image: no clock connection found")


main()
