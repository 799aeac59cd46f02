# =============================================================================
# bad_floorplan.py : placed databases with one planted floorplan fault
# =============================================================================
#
# Each fault must make scripts/check_floorplan.py fail on the item named:
#     rotated   u_history0 turned from R0 to MX        macro *u_history_store*u_history0*
#     keepout   a placed cell moved into the keep-out   keepout_cells
#     grown     die two rows higher at the same ratio   die_area
#
# Run with OpenROAD's Python:
#     openroad -python -exit tests/cases/bad_floorplan.py PLACED.odb FAULT OUT.odb

import fnmatch
import sys

import odb


def rotate(block):
    for inst in block.getInsts():
        if fnmatch.fnmatchcase(inst.getName(), "*u_history_store*u_history0*") and inst.getMaster().isBlock():
            inst.setPlacementStatus("PLACED")
            inst.setOrient("MX")
            inst.setPlacementStatus("FIRM")
            return inst.getName()
    raise SystemExit("bad_floorplan: u_history0 not found")


def keepout(block):
    die = block.getDieArea()
    x = die.xMax() - (die.xMax() - die.xMin()) // 10
    y = die.yMax() - (die.yMax() - die.yMin()) // 10
    for inst in block.getInsts():
        if not inst.getMaster().isBlock() and inst.getPlacementStatus() == "PLACED":
            inst.setLocation(x, y)
            return inst.getName()
    raise SystemExit("bad_floorplan: no placed cell found")


def grown(block):
    die = block.getDieArea()
    rows = 2 * 3780 * block.getDbUnitsPerMicron() // 1000
    height = die.yMax() - die.yMin() + rows
    width = die.xMax() - die.xMin() + rows * 3 // 2
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMin() + width, die.yMin() + height))
    return block.getName()


FAULTS = {"rotated": rotate, "keepout": keepout, "grown": grown}


def main(source, fault, target):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    name = FAULTS[fault](db.getChip().getBlock())
    odb.write_db(db, target)
    print(f"bad_floorplan: {fault} fault planted on {name} in {target}")


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[2] not in FAULTS:
        print(f"usage: bad_floorplan.py PLACED.odb {{{'|'.join(FAULTS)}}} OUT.odb")
        sys.exit(2)
    main(*sys.argv[1:])
