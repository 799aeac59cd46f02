# =============================================================================
# handoff_tables.py : outline, macro, pin and strap tables for integration
# =============================================================================
#
# Run as: openroad -python -exit scripts/handoff_tables.py DATABASE OUTPUT --run NAME

import argparse
import hashlib
import os

from openroad import Design, Tech

SUPPLIES = ("VDD", "VSS")
STRAP_LAYER = "TopMetal1"


def fail(text):
    raise SystemExit(f"handoff_tables: {text}")


def um(value, dbu):
    return f"{value / dbu:,.2f}"


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def table(title, headers, rows):
    """A simple RST table, columns as wide as their widest cell."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "   " + " ".join("=" * width for width in widths)
    line = lambda cells: ("   " + " ".join(str(c).ljust(w) for c, w in zip(cells, widths))).rstrip()
    lines = [f".. table:: {title}", "", rule, line(headers), rule]
    lines += [line(row) for row in rows]
    lines += [rule, ""]
    return lines


# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

def keepout_and_halo(block):
    die = rect(block.getDieArea())
    boxes = {rect(obstruction.getBBox()) for obstruction in block.getObstructions()}
    if len(boxes) != 1:
        fail(f"{len(boxes)} obstruction rectangles, one keep-out expected")
    keepout = boxes.pop()
    if keepout[2:] != die[2:]:
        fail("the keep-out does not reach the die's north-east corner")
    halos = [rect(blockage.getBBox()) for blockage in block.getBlockages()]
    halos = [box for box in halos if box[2:] == die[2:] and box[0] < keepout[0] and box[1] < keepout[1]]
    if len(halos) != 1:
        fail(f"{len(halos)} placement blockages around the keep-out, one halo expected")
    return keepout, halos[0]


def outline_lines(block, dbu):
    die = rect(block.getDieArea())
    core = rect(block.getCoreArea())
    keepout, halo = keepout_and_halo(block)
    rows = []
    for name, box in (("Die", die), ("Core", core), ("Keep-out", keepout), ("Keep-out with halo", halo)):
        rows.append([name, f"{um(box[0], dbu)}, {um(box[1], dbu)}", f"{um(box[2], dbu)}, {um(box[3], dbu)}",
                     um(box[2] - box[0], dbu), um(box[3] - box[1], dbu)])
    lines = ["The outline of the block, in um from the die's lower-left corner, is given below.", ""]
    lines += table("Outline", ["Area", "Lower left (x, y)", "Upper right (x, y)", "Width", "Height"], rows)
    lines += [f"The halo is {um(keepout[0] - halo[0], dbu)} um wide west of the keep-out and "
              f"{um(keepout[1] - halo[1], dbu)} um south of it.", ""]
    return lines


# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

def macro_lines(block, dbu):
    rows = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        box = rect(inst.getBBox())
        rows.append([inst.getName(), master.getName(), f"{um(box[0], dbu)}, {um(box[1], dbu)}",
                     inst.getOrient(), inst.getPlacementStatus()])
    if not rows:
        fail("no macro in the database")
    rows.sort(key=lambda row: row[0])
    lines = ["The SRAM macros are placed as given below.", ""]
    lines += table("Macros", ["Instance", "Macro", "Lower left (x, y)", "Orientation", "Status"], rows)
    return lines


# -----------------------------------------------------------------------------
# Signal pins
# -----------------------------------------------------------------------------

def pin_edge(box, die):
    for edge, touches in (("West", box[0] == die[0]), ("South", box[1] == die[1]),
                          ("East", box[2] == die[2]), ("North", box[3] == die[3])):
        if touches:
            return edge
    return None


def pin_lines(block, dbu):
    die = rect(block.getDieArea())
    rows = []
    counts = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [(box.getTechLayer().getName(), rect(box)) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            fail(f"port {bterm.getName()} has {len(boxes)} pin shapes, one expected")
        layer, box = boxes[0]
        edge = pin_edge(box, die)
        if edge is None:
            fail(f"port {bterm.getName()} is not on the die's edge")
        counts[edge] = counts.get(edge, 0) + 1
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        along = y if edge in ("West", "East") else x
        rows.append((edge, along, [bterm.getName(), bterm.getIoType().lower(), edge, layer,
                                   um(x, dbu), um(y, dbu)]))
    rows.sort(key=lambda row: (row[0], row[1]))
    summary = " and ".join(f"{count} on the {edge.lower()} edge" for edge, count in sorted(counts.items()))
    lines = [f"The block has {len(rows)} signal pins, {summary}. Each is given below with the centre of its "
             "shape, in um.", ""]
    lines += table("Signal pins", ["Pin", "Direction", "Edge", "Layer", "x", "y"], [row[2] for row in rows])
    return lines


# -----------------------------------------------------------------------------
# Supply straps
# -----------------------------------------------------------------------------

def strap_lines(block, dbu):
    summary = []
    extents = []
    for net in SUPPLIES:
        bterm = block.findBTerm(net)
        if bterm is None:
            fail(f"supply port {net} is missing")
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() != STRAP_LAYER:
                    fail(f"{net} has a pin shape on {box.getTechLayer().getName()}, {STRAP_LAYER} expected")
                boxes.append(rect(box))
        if not boxes:
            fail(f"{net} has no pin shape on {STRAP_LAYER}")
        boxes.sort()
        if any(box[3] - box[1] < 10 * (box[2] - box[0]) for box in boxes):
            fail(f"{net} has a pin shape that is not a vertical strap")
        widths = sorted({box[2] - box[0] for box in boxes})
        centres = [(box[0] + box[2]) // 2 for box in boxes]
        pitches = sorted({b - a for a, b in zip(centres, centres[1:])})
        summary.append([net, STRAP_LAYER, ", ".join(um(w, dbu) for w in widths), len(boxes),
                        um(centres[0], dbu), um(centres[-1], dbu),
                        ", ".join(um(p, dbu) for p in pitches) if pitches else "-"])
        spans = {}
        for box, centre in zip(boxes, centres):
            spans.setdefault((box[1], box[3]), []).append(centre)
        for (y_min, y_max), xs in sorted(spans.items(), key=lambda item: min(item[1])):
            extents.append([net, f"{um(y_min, dbu)} to {um(y_max, dbu)}", len(xs),
                            f"{um(min(xs), dbu)} to {um(max(xs), dbu)}"])
    lines = ["The supply pins are the vertical straps given below, in um. Pitch is the distance between "
             "neighbouring centres of one net.", ""]
    lines += table("Supply straps", ["Net", "Layer", "Width", "Straps", "First centre (x)", "Last centre (x)",
                                     "Pitch"], summary)
    lines += ["Each strap runs over one of the extents below.", ""]
    lines += table("Strap extents", ["Net", "Extent (y)", "Straps", "First and last centre (x)"], extents)
    return lines


# -----------------------------------------------------------------------------
# File
# -----------------------------------------------------------------------------

def part(name, lines):
    return [f".. begin {name}", ""] + lines + [f".. end {name}", ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("output")
    parser.add_argument("--run", required=True)
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        fail(f"{args.database} is missing")

    with open(args.database, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    if block is None:
        fail(f"{args.database} holds no block")
    dbu = block.getDbUnitsPerMicron()

    title = f"{block.getName()} hand-off tables, run {args.run}"
    lines = [
        f".. Generated by scripts/handoff_tables.py from {os.path.basename(args.database)} of run {args.run}",
        f"   (sha256 {digest}). Edit the script, not this file.",
        "",
        "=" * 79,
        title,
        "=" * 79,
        "",
        f"These tables are generated by ``scripts/handoff_tables.py`` from the final database of run "
        f"{args.run}.",
        "",
    ]
    lines += part("outline", outline_lines(block, dbu))
    lines += part("macros", macro_lines(block, dbu))
    lines += part("pins", pin_lines(block, dbu))
    lines += part("straps", strap_lines(block, dbu))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"handoff_tables: {args.output} written from {args.database} (run {args.run})")


main()
