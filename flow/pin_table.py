import argparse
import os
import re
import sys

import odb

BIT = re.compile(r"(.+)\[(\d+)\]$")


def fail(message):
    print(f"pin_table: FAIL ({message})", file=sys.stderr)
    sys.exit(1)


def microns(value, scale):
    return f"{value / scale:.3f}".rstrip("0").rstrip(".")


# OUTLINE
def notch_corner(block):
    """South-west corner of the obstruction that every routing layer has in the north-east of the die."""
    die = block.getDieArea()
    routing = {layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"}
    found = {}
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        if shape.xMax() == die.xMax() and shape.yMax() == die.yMax():
            found.setdefault(shape.getTechLayer().getName(), set()).add((shape.xMin(), shape.yMin()))
    corners = set.union(*found.values()) if found else set()
    if set(found) != routing or len(corners) != 1:
        fail(f"no single notch obstruction on every routing layer (found {sorted(found)})")
    x, y = corners.pop()
    if not (die.xMin() < x < die.xMax() and die.yMin() < y < die.yMax()):
        fail("the notch obstruction does not leave an L")
    return x, y


def l_edges(block):
    """Each edge of the L as (name, axis of the position, test on a pin box)."""
    die = block.getDieArea()
    x0, y0, x1, y1 = die.xMin(), die.yMin(), die.xMax(), die.yMax()
    notch_x, notch_y = notch_corner(block)
    return [
        ("west", "y", lambda b: b[0] == x0 and y0 <= b[1] and b[3] <= y1),
        ("south", "x", lambda b: b[1] == y0 and x0 <= b[0] and b[2] <= x1),
        ("notch south-facing", "x", lambda b: b[3] == notch_y and notch_x <= b[0] and b[2] <= x1),
        ("notch west-facing", "y", lambda b: b[2] == notch_x and notch_y <= b[1] and b[3] <= y1),
        ("east", "y", lambda b: b[2] == x1 and y0 <= b[1] and b[3] <= notch_y),
        ("north", "x", lambda b: b[3] == y1 and x0 <= b[0] and b[2] <= notch_x),
    ]


# PINS
def signal_pins(block, edges):
    scale = block.getDbUnitsPerMicron()
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        shapes = [(shape, pin) for pin in bterm.getBPins() for shape in pin.getBoxes()]
        if not shapes or any(pin.getPlacementStatus() == "NONE" for _, pin in shapes):
            fail(f"{name} is not placed")
        placed = set()
        for shape, _ in shapes:
            bounds = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            placed |= {(edge, axis) for edge, axis, on_edge in edges if on_edge(bounds)}
        if len(placed) != 1:
            shape = shapes[0][0]
            fail(f"{name} at ({microns(shape.xMin(), scale)}, {microns(shape.yMin(), scale)}) um is on "
                 + (" and ".join(sorted(edge for edge, _ in placed)) if placed else "no edge of the L"))
        edge, axis = placed.pop()
        low = min(shape.xMin() if axis == "x" else shape.yMin() for shape, _ in shapes)
        high = max(shape.xMax() if axis == "x" else shape.yMax() for shape, _ in shapes)
        layer = ", ".join(sorted({shape.getTechLayer().getName() for shape, _ in shapes}))
        bit = BIT.match(name)
        pins.append({"name": name, "edge": edge, "layer": layer, "position": (low + high) / 2,
                     "bus": bit.group(1) if bit else None, "index": int(bit.group(2)) if bit else None})
    if not pins:
        fail("no signal pin in the database")
    return pins


# BUS RUNS
def continues(run, pin):
    last = run[-1]
    if pin["bus"] is None or pin["bus"] != last["bus"] or pin["layer"] != last["layer"]:
        return False
    step = run[1]["index"] - run[0]["index"] if len(run) > 1 else pin["index"] - last["index"]
    return abs(step) == 1 and pin["index"] - last["index"] == step


def rows_for(pins, edges, scale):
    rows = []
    for edge, _, _ in edges:
        along = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin["position"])
        runs = []
        for pin in along:
            if runs and continues(runs[-1], pin):
                runs[-1].append(pin)
            else:
                runs.append([pin])
        for run in runs:
            if len(run) == 1:
                rows.append((run[0]["name"], edge, run[0]["layer"], microns(run[0]["position"], scale)))
                continue
            high, low = max(run, key=lambda pin: pin["index"]), min(run, key=lambda pin: pin["index"])
            rows.append((f"{high['bus']}[{high['index']}:{low['index']}]", edge, high["layer"],
                         f"{microns(high['position'], scale)} to {microns(low['position'], scale)}"))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        fail(f"{args.odb} is missing")
    database = odb.dbDatabase.create()
    if odb.read_db(database, args.odb) is None or database.getChip() is None:
        fail(f"cannot read {args.odb}")
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    edges = l_edges(block)
    pins = signal_pins(block, edges)
    rows = rows_for(pins, edges, scale)

    lines = [f".. Generated by flow/pin_table.py from {args.odb}, do not edit.", "", ".. list-table::",
             "   :header-rows: 1", ""]
    for cells in [("pin", "edge", "layer", "position (um)")] + [(f"``{row[0]}``",) + row[1:] for row in rows]:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_table: {args.out}, {len(pins)} signal pins in {len(rows)} rows")


if __name__ == "__main__":
    main()
