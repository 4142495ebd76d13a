"""Wire length by layer of the clock nets, of the nets with a non-default rule and of the other nets.

Clock nets are split into those that reach a register, clock gate or macro clock pin and those that join only
clock buffers, since the global router keeps only the second kind to the clock layer range; nets that reach a
register take the signal range.

A report for the run records, not a check. Run under OpenROAD's Python on a routed database:

    openroad -python -no_init -no_splash -exit scripts/wire_layers.py DATABASE
"""

import collections
import sys

import odb


def reaches_register(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        master = iterm.getInst().getMaster()
        if master.isBlock() or master.isSequential() or master.getName().startswith("ICG"):
            return True
    return False


def group_of(net):
    if net.getNonDefaultRule() is not None:
        return "rule nets"
    if net.getSigType() == "CLOCK":
        return "clock nets to registers" if reaches_register(net) else "clock nets between buffers"
    return "other nets"


GROUPS = ("clock nets to registers", "clock nets between buffers", "rule nets", "other nets")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: wire_layers.py DATABASE")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    lengths = {name: collections.Counter() for name in GROUPS}
    counts = collections.Counter()
    for net in block.getNets():
        if net.isSpecial():
            continue
        group = group_of(net)
        counts[group] += 1
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if not shape.isVia():
                    lengths[group][shape.getTechLayer().getName()] += max(shape.getDX(), shape.getDY()) / dbu

    if not sum(counts.values()):
        sys.exit(f"wire_layers: {sys.argv[1]} holds no net")
    for group, by_layer in lengths.items():
        total = sum(by_layer.values())
        shares = ", ".join(f"{layer} {length / total * 100:.1f}%" for layer, length in sorted(by_layer.items()))
        print(f"{group}: {counts[group]} nets, {total:.0f} um{': ' + shares if total else ''}")


if __name__ == "__main__":
    main()
