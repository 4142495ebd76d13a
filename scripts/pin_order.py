"""Writes the pin order of a database as CSV (run under openroad -python)."""

import argparse
import os
import re
import sys

import odb

COLUMNS = ["port", "edge", "order", "layer", "x_um", "y_um"]
EDGES = ["west", "north", "east", "south"]


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def port_positions(block):
    """Edge, order, layer and centre (um) of every signal port, or a list of the ports that have none."""
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    ports = {}
    problems = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        shapes = [(pin_box.getTechLayer().getName(), pin_box.xMin(), pin_box.yMin(), pin_box.xMax(), pin_box.yMax())
                  for pin in bterm.getBPins() for pin_box in pin.getBoxes()]
        if len(shapes) != 1:
            problems.append(f"{name} has {len(shapes)} pin shapes")
            continue
        layer, x1, y1, x2, y2 = shapes[0]
        touches = [edge for edge, touching in (("west", x1 <= die.xMin()), ("east", x2 >= die.xMax()),
                                               ("south", y1 <= die.yMin()), ("north", y2 >= die.yMax())) if touching]
        if len(touches) != 1:
            problems.append(f"{name} touches {len(touches)} die edges")
            continue
        ports[name] = {"edge": touches[0], "layer": layer, "x": (x1 + x2) / 2 / scale, "y": (y1 + y2) / 2 / scale}

    # West and east are counted from north to south, north and south from west to east, as the floorplan lists them.
    for edge in EDGES:
        on_edge = [name for name, port in ports.items() if port["edge"] == edge]
        if edge in ("west", "east"):
            on_edge.sort(key=lambda name: (-ports[name]["y"], natural_key(name)))
        else:
            on_edge.sort(key=lambda name: (ports[name]["x"], natural_key(name)))
        for order, name in enumerate(on_edge, start=1):
            ports[name]["order"] = order
    return ports, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--run", required=True, help="name of the flow run that made the database")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.odb):
        sys.exit(f"pin_order: {arguments.odb} not found")

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    if block is None:
        sys.exit(f"pin_order: {arguments.odb} holds no design")
    ports, problems = port_positions(block)
    if problems:
        sys.exit(f"pin_order: {len(problems)} ports not on one die edge, first: {problems[0]}")
    if not ports:
        sys.exit(f"pin_order: {arguments.odb} has no signal ports")

    rows = sorted(ports.items(), key=lambda item: (EDGES.index(item[1]["edge"]), item[1]["order"]))
    with open(arguments.output, "w") as output:
        source = f"run {arguments.run} ({os.path.basename(arguments.odb)})"
        output.write(f"# Signal ports of {block.getName()} in {source}, written by scripts/pin_order.py. Order runs north "
                     "to south on the west and east edges, west to east on the north and south edges.\n")
        output.write(",".join(COLUMNS) + "\n")
        for name, port in rows:
            output.write(f"{name},{port['edge']},{port['order']},{port['layer']},{port['x']:.4f},{port['y']:.4f}\n")
    counts = ", ".join(f"{sum(1 for _, port in rows if port['edge'] == edge)} {edge}" for edge in EDGES)
    print(f"pin_order: {len(rows)} ports ({counts}) written to {arguments.output}")


if __name__ == "__main__":
    main()
