# =============================================================================
# check_floorplan.py : placed design against the floorplan and scan plan
# =============================================================================
#
# Run with OpenROAD's Python:
#     openroad -python -exit scripts/check_floorplan.py build/flow/place.odb

import fnmatch
import pathlib
import sys
import tomllib

import odb

from floorplan_plan import read_plan

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

# Targets and repair allowance of the floorplan rule, as flow/floorplan.tcl
# reads them (flow/floorplan.plan).
PLAN = read_plan()
TARGET_UTIL = PLAN["target_util"]
REPAIR_ALLOWANCE = PLAN["repair_allowance"]
ASPECT = PLAN["aspect"]
KEEPOUT_WIDTH = PLAN["keepout_width"]
KEEPOUT_HEIGHT = PLAN["keepout_height"]
KEEPOUT_HALO = PLAN["keepout_halo"]
MACRO_HALO = PLAN["macro_halo"]
CHAINS = 8

# The die goal of the sign-off limits, which the floorplan rule must stay
# under: a row more of core is about 19,000 um2 of die.
LIMITS = pathlib.Path(__file__).resolve().parents[1] / "signoff" / "cotopaxi_unbd.limits.toml"
DIE_FIGURE = "die_area_um2"

# The planned utilization is reached after the tree and repair. At placement
# the cells other than buffers, which synthesis' buffers were removed from,
# are projected forward by the allowance that sized the die, and the buffers
# that placement added must fit within that allowance. The allowance is the
# growth from the scan netlist to the final database, read from the plan
# file with the run that measured it.
# Each point of growth away from it moves the projection by about 0.2 points
# here, and grid rounding of the die by another 0.3 at most, so 1 point is
# allowed.
UTIL_TOLERANCE = 0.010

# Grid snapping moves the outline ratio by far less than this.
ASPECT_TOLERANCE = 0.005

MACROS = [
    ("RM_IHPSG13_1P_512x64_c2_bm_bist", "*u_input_ring*u_ring*", "MX"),
    ("RM_IHPSG13_1P_512x64_c2_bm_bist", "*u_fft_engine*u_frame*", "MX"),
    ("RM_IHPSG13_1P_512x32_c2_bm_bist", "*u_fft_engine*u_twiddle*", "MX"),
    ("RM_IHPSG13_1P_512x64_c2_bm_bist", "*u_history_store*u_history0*", "R0"),
    ("RM_IHPSG13_1P_512x64_c2_bm_bist", "*u_history_store*u_history1*", "R0"),
    ("RM_IHPSG13_1P_512x64_c2_bm_bist", "*u_history_store*u_history2*", "MX"),
    ("RM_IHPSG13_1P_512x64_c2_bm_bist", "*u_history_store*u_history3*", "MX"),
]

WEST_PORTS = ["core_clk", "core_rst_n", "s_axis_*"]
SOUTH_PORTS = ["fabric_clk", "fabric_rst_n", "m_axis_*", "scan_*", "test_mode"]

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = ["Metal1", "Metal5", "TopMetal1"]
SUPPLY_PIN_LAYER = "TopMetal1"
FORBIDDEN_LAYERS = ["TopMetal2", "TopVia2"]

SCAN_FLOP = "sg13g2_sdfrbpq_*"
BUFFERS = "sg13g2_buf_*"
DELAYS = "sg13g2_dlygate*"


# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

results = []


def item(name, passed, detail):
    results.append((name, passed, detail))


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return (outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6
            and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_outline(block, dbu):
    die = box_um(block.getDieArea(), dbu)
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    item("outline", abs(ratio - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
         f"{width:.2f} x {height:.2f} um, ratio {ratio:.4f} against {ASPECT}")
    return die


def die_ceiling():
    try:
        goals = tomllib.loads(LIMITS.read_text()).get("goal", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        return None, f"cannot read {LIMITS.name}: {error}"
    ceilings = [goal.get("max") for goal in goals if goal.get("figure") == DIE_FIGURE]
    if len(ceilings) != 1 or not isinstance(ceilings[0], (int, float)):
        return None, f"{LIMITS.name} holds {len(ceilings)} {DIE_FIGURE} goals with a max, one needed"
    return ceilings[0], None


def check_die_area(die):
    die_area = area(die)
    ceiling, problem = die_ceiling()
    if ceiling is None:
        item("die_area", False, problem)
        return
    item("die_area", die_area <= ceiling, f"{die_area:,.0f} um2, ceiling {ceiling:,.0f} um2 ({LIMITS.name})")


def planned_keepout(die):
    width, height = die[2] - die[0], die[3] - die[1]
    return (die[2] - KEEPOUT_WIDTH * width, die[3] - KEEPOUT_HEIGHT * height, die[2], die[3])


def check_utilization(block, dbu, keepout):
    core = box_um(block.getCoreArea(), dbu)
    usable = area(core) - area(intersection(core, keepout))
    logic = buffers = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += size
        elif master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        elif fnmatch.fnmatchcase(master.getName(), BUFFERS):
            buffers += size
        else:
            logic += size
    now = (logic + buffers + macros) / usable
    projected = (logic * (1.0 + REPAIR_ALLOWANCE) + macros) / usable
    allowance = logic * REPAIR_ALLOWANCE
    item("utilization", abs(projected - TARGET_UTIL) <= UTIL_TOLERANCE and buffers <= allowance,
         f"{100 * now:.1f}% placed, {100 * projected:.1f}% planned final, target {100 * TARGET_UTIL:.0f} "
         f"+- {100 * UTIL_TOLERANCE:.0f}; buffers {buffers:.0f} of the {allowance:.0f} um2 allowance "
         f"(cells {logic:.0f} um2, macros {macros:.0f} um2, core less keep-out {usable:.0f} um2)")


def check_keepout(block, tech, dbu, keepout):
    # Blockages on every routing and cut layer, covering the planned box
    layers = [layer.getName() for layer in tech.getLayers() if layer.getType() in ("ROUTING", "CUT")]
    blocked = {name: False for name in layers}
    for obstruction in block.getObstructions():
        shape = box_um(obstruction.getBBox(), dbu)
        name = obstruction.getBBox().getTechLayer().getName()
        if name in blocked and covers(shape, keepout):
            blocked[name] = True
    missing = [name for name, done in blocked.items() if not done]
    item("keepout_blockages", not missing,
         "routing blockage on every layer" if not missing else "no blockage on " + ", ".join(missing))

    placement = any(covers(box_um(blockage.getBBox(), dbu), keepout)
                    for blockage in block.getBlockages())
    item("keepout_placement_blockage", placement,
         "placement blockage covers the keep-out" if placement else "no placement blockage over the keep-out")

    inside = [inst.getName() for inst in block.getInsts()
              if inst.getPlacementStatus() != "NONE" and overlaps(box_um(inst.getBBox(), dbu), keepout)]
    item("keepout_cells", not inside,
         "no instance in the keep-out" if not inside else f"{len(inside)} instances, e.g. {inside[0]}")

    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if overlaps(box_um(sbox, dbu), keepout):
                    shapes.append(f"{net.getName()} on {layer_of(sbox)}")
        wire = net.getWire()
        if wire is not None:
            for shape in wire_boxes(wire, dbu):
                if overlaps(shape[1], keepout):
                    shapes.append(f"{net.getName()} on {shape[0]}")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for pbox in pin.getBoxes():
                if overlaps(box_um(pbox, dbu), keepout):
                    shapes.append(f"pin {bterm.getName()}")
    item("keepout_wires", not shapes,
         "no wire, via or pin in the keep-out" if not shapes else f"{len(shapes)} shapes, e.g. {shapes[0]}")


def check_halo(block, dbu, keepout):
    halo = (keepout[0] - KEEPOUT_HALO, keepout[1] - KEEPOUT_HALO, keepout[2], keepout[3])
    inside = [inst.getName() for inst in block.getInsts()
              if not inst.getMaster().isBlock() and inst.getPlacementStatus() != "NONE"
              and overlaps(box_um(inst.getBBox(), dbu), halo)]
    item("keepout_halo", not inside,
         f"no cell within {KEEPOUT_HALO:.0f} um of the keep-out" if not inside
         else f"{len(inside)} cells, e.g. {inside[0]}")


def check_macros(block, dbu):
    core = box_um(block.getCoreArea(), dbu)
    rows = list(block.getRows())
    site_width = rows[0].getSite().getWidth() / dbu if rows else 0.48
    row_height = rows[0].getSite().getHeight() / dbu if rows else 3.78
    placed = []
    for master, pattern, orient in MACROS:
        found = [inst for inst in block.getInsts()
                 if inst.getMaster().getName() == master and fnmatch.fnmatchcase(inst.getName(), pattern)]
        if len(found) != 1:
            item(f"macro {pattern}", False, f"{len(found)} instances of {master}")
            continue
        inst = found[0]
        shape = box_um(inst.getBBox(), dbu)
        problems = []
        if inst.getOrient() != orient:
            problems.append(f"orientation {inst.getOrient()}, planned {orient}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"status {inst.getPlacementStatus()}")
        if not covers(core, shape):
            problems.append("outside the core")
        for value, origin, pitch, axis in ((shape[0], core[0], site_width, "x"),
                                           (shape[1], core[1], row_height, "y")):
            steps = (value - origin) / pitch
            if abs(steps - round(steps)) > 1e-6:
                problems.append(f"{axis} = {value:.3f} off the placement grid")
        placed.append((inst.getName(), shape))
        item(f"macro {pattern}", not problems,
             f"{inst.getOrient()} at ({shape[0]:.2f}, {shape[1]:.2f})" if not problems else "; ".join(problems))

    # Halos may touch but not overlap another macro
    crowded = []
    for index, (name, shape) in enumerate(placed):
        grown = (shape[0] - MACRO_HALO, shape[1] - MACRO_HALO, shape[2] + MACRO_HALO, shape[3] + MACRO_HALO)
        for other, other_shape in placed[index + 1:]:
            gap = max(other_shape[0] - shape[2], shape[0] - other_shape[2],
                      other_shape[1] - shape[3], shape[1] - other_shape[3])
            if overlaps(grown, other_shape) and gap < 2 * MACRO_HALO - 0.5:
                crowded.append(f"{name} and {other} {gap:.2f} um apart")
    item("macro_halos", not crowded,
         f"macros at least {2 * MACRO_HALO:.0f} um apart" if not crowded else "; ".join(crowded))


def check_pins(block, dbu, die):
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box_um(pbox, dbu) for pin in bterm.getBPins() for pbox in pin.getBoxes()]
        if not boxes:
            wrong.append(f"{name} unplaced")
            continue
        shape = boxes[0]
        if matches(name, WEST_PORTS):
            if shape[0] > die[0] + 1e-6:
                wrong.append(f"{name} not on the west edge")
        elif matches(name, SOUTH_PORTS):
            if shape[1] > die[1] + 1e-6:
                wrong.append(f"{name} not on the south edge")
        else:
            wrong.append(f"{name} has no planned edge")
    item("pin_edges", not wrong,
         "every signal port on its planned edge" if not wrong else f"{len(wrong)} ports: " + ", ".join(wrong[:5]))


def check_layers(block, dbu):
    top = block.getMaxRoutingLayer()
    tech = block.getDataBase().getTech()
    top_name = tech.findRoutingLayer(top).getName() if top > 0 else "unset"
    item("signal_top_layer", top_name == SIGNAL_LAYERS[-1],
         f"maximum routing layer {top_name}, planned {SIGNAL_LAYERS[-1]}")

    above = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for pbox in pin.getBoxes():
                if layer_of(pbox) not in SIGNAL_LAYERS:
                    above.append(f"pin {bterm.getName()} on {layer_of(pbox)}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            for layer, _ in wire_boxes(wire, dbu):
                if layer not in SIGNAL_LAYERS:
                    above.append(f"{net.getName()} on {layer}")
                    break
    item("signal_layers", not above,
         "signal pins and wires on Metal1 to Metal5" if not above else f"{len(above)}: " + ", ".join(above[:5]))

    stripes = {}
    forbidden = []
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    names = via_layers(sbox)
                else:
                    names = [layer_of(sbox)]
                    stripes.setdefault(net.getName(), set()).add(names[0])
                forbidden += [f"{net.getName()} on {name}" for name in names if name in FORBIDDEN_LAYERS]
    problems = []
    for net in ("VDD", "VSS"):
        have = stripes.get(net, set())
        if have != set(GRID_LAYERS):
            problems.append(f"{net} wires on {', '.join(sorted(have)) or 'no layer'}")
    item("grid_layers", not problems and not forbidden,
         f"grid on {', '.join(GRID_LAYERS)} only, nothing on TopMetal2"
         if not problems and not forbidden else "; ".join(problems + forbidden[:3]))

    pins = []
    for net in ("VDD", "VSS"):
        bterm = block.findBTerm(net)
        layers = set()
        if bterm is not None:
            for pin in bterm.getBPins():
                for pbox in pin.getBoxes():
                    layers.add(layer_of(pbox))
        if layers != {SUPPLY_PIN_LAYER}:
            pins.append(f"{net} pins on {', '.join(sorted(layers)) or 'no layer'}")
    item("supply_pins", not pins,
         f"VDD and VSS pins on {SUPPLY_PIN_LAYER}" if not pins else "; ".join(pins))


def check_chains(block):
    flops = {inst.getName() for inst in block.getInsts()
             if fnmatch.fnmatchcase(inst.getMaster().getName(), SCAN_FLOP)}
    others = [inst.getName() for inst in block.getInsts()
              if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
              and inst.getMaster().getName() != "sg13g2_slgcp_1"
              and inst.getName() not in flops and not inst.getName().startswith("scan_lockup")]
    item("scan_flops", not others and bool(flops),
         f"{len(flops)} scan flops, no other registers" if not others and flops
         else f"{len(others)} registers without scan, e.g. {others[0]}" if others else "no scan flops")

    lengths = []
    seen = set()
    problems = []
    for chain in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm is not None else None
        count = 0
        ended = False
        while net is not None:
            step = None
            for iterm in loads_through_buffers(net):
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if pin == "SCD" and inst.getName() in flops:
                    step = inst
                elif pin == "D" and inst.getMaster().getName().startswith("sg13g2_dllrq"):
                    step = inst
                elif pin in ("A", "B") and inst.getName() == f"scan_out_gate_{chain}":
                    ended = True
            if step is None:
                break
            if step.getName() in seen:
                problems.append(f"chain {chain} loops at {step.getName()}")
                break
            seen.add(step.getName())
            if step.getName() in flops:
                count += 1
            net = step.findITerm("Q").getNet()
        if not ended:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        lengths.append(count)

    if not any(lengths):
        item("scan_chains", False, "chains are not stitched yet: no scan_in port reaches a flop")
        return
    missing = len(flops) - sum(lengths)
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    if max(lengths) - min(lengths) > 1:
        problems.append(f"lengths {min(lengths)} to {max(lengths)}")
    item("scan_chains", not problems,
         f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops" if not problems else "; ".join(problems[:4]))


def loads_through_buffers(net):
    loads = []
    pending = [net]
    while pending:
        for iterm in pending.pop().getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if fnmatch.fnmatchcase(master, BUFFERS) or fnmatch.fnmatchcase(master, DELAYS):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
            else:
                loads.append(iterm)
    return loads


# -----------------------------------------------------------------------------
# Shapes
# -----------------------------------------------------------------------------

def layer_of(sbox):
    layer = sbox.getTechLayer()
    return layer.getName() if layer is not None else "none"


def via_layers(sbox):
    via = sbox.getTechVia() or sbox.getBlockVia()
    if via is None:
        return []
    return sorted({vbox.getTechLayer().getName() for vbox in via.getBoxes()})


def wire_boxes(wire, dbu):
    shapes = []
    decoder = odb.dbWireShapeItr()
    decoder.begin(wire)
    shape = odb.dbShape()
    while decoder.next(shape):
        layer = shape.getTechLayer()
        shapes.append((layer.getName() if layer is not None else "none",
                       (shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu)))
    return shapes


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        print(f"FAIL cannot read {path}")
        return 1
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()

    die = check_outline(block, dbu)
    check_die_area(die)
    keepout = planned_keepout(die)
    check_utilization(block, dbu, keepout)
    check_keepout(block, tech, dbu, keepout)
    check_halo(block, dbu, keepout)
    check_macros(block, dbu)
    check_pins(block, dbu, die)
    check_layers(block, dbu)
    check_chains(block)

    width = max(len(name) for name, _, _ in results)
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:<{width}}  {detail}")
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"floorplan check: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: openroad -python -exit scripts/check_floorplan.py PLACED.odb")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
