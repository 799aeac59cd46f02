# =============================================================================
# add_cells.py : final database with extra logic, fill and decap cells
# =============================================================================
#
# Adds 8,000 unplaced flops, about ten points of utilization, and 8,000 each
# of fill and decap cells, which must not be counted. The check must fail
# with its cell area raised by the flops' area alone:
#     openroad -python -exit tests/cases/check_utilization/add_cells.py IN.odb OUT.odb

import sys

import odb

LOGIC = "sg13g2_dfrbpq_1"
SPACERS = ("sg13g2_fill_8", "sg13g2_decap_8")
COUNT = 8000


def add(block, master, prefix):
    for index in range(COUNT):
        odb.dbInst_create(block, master, f"{prefix}_{index}")
    dbu = block.getDbUnitsPerMicron()
    return COUNT * master.getWidth() * master.getHeight() / dbu / dbu


def main(source, target):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    masters = {name: db.findMaster(name) for name in (LOGIC,) + SPACERS}
    missing = [name for name, master in masters.items() if master is None]
    if missing:
        raise SystemExit("add_cells: no master " + ", ".join(missing))

    logic = add(block, masters[LOGIC], "planted_logic")
    spacers = sum(add(block, masters[name], f"planted_{name}") for name in SPACERS)
    odb.write_db(db, target)
    print(f"add_cells: logic {logic:.0f} um2 in {COUNT} {LOGIC}, "
          f"fill and decap {spacers:.0f} um2, written to {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: add_cells.py IN.odb OUT.odb")
    main(*sys.argv[1:])
