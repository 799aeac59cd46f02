# =============================================================================
# compare_databases.py : instances, places and connections of two databases
# =============================================================================

# Usage: openroad -python -exit scripts/compare_databases.py A.odb B.odb
# Exit 0 only when both hold the same instances with the same masters,
# places, orientations and placement status, and the same nets with the same
# pins. Wires are not compared.
import sys
import odb


def read(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"FAIL cannot read {path}")
    block = db.getChip().getBlock()
    instances = {}
    for inst in block.getInsts():
        instances[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()),
                                     inst.getOrient(), inst.getPlacementStatus())
    nets = {}
    for net in block.getNets():
        pins = sorted(f"{term.getInst().getName()}/{term.getMTerm().getName()}" for term in net.getITerms())
        pins += sorted(f"port/{term.getName()}" for term in net.getBTerms())
        nets[net.getName()] = tuple(pins)
    return instances, nets


def compare(kind, first, second, shown=10):
    differ = sorted(name for name in set(first) | set(second) if first.get(name) != second.get(name))
    for name in differ[:shown]:
        print(f"  {kind} {name}: {first.get(name, 'absent')} against {second.get(name, 'absent')}")
    print(f"{kind}: {len(first)} and {len(second)}, {len(differ)} differ")
    return len(differ)


first_instances, first_nets = read(sys.argv[1])
second_instances, second_nets = read(sys.argv[2])
differences = compare("instances", first_instances, second_instances)
differences += compare("nets", first_nets, second_nets)
if differences:
    print(f"FAIL databases differ in {differences} instances or nets")
    sys.exit(1)
print("PASS databases equal in instances, masters, places and connections")
