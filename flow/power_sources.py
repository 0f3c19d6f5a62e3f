import argparse
import sys

import odb

SUPPLY_LAYER = "met5"
NOTCH_X = 0.60                     # the notch starts at this share of the die width
NOTCH_Y = 0.55                     # and of its height
EDGE_UM = 20.0                     # a strap end this close to an edge is fed there
NETS = ("VDD", "VSS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    # FEED POINTS
    # The chip's grid meets each met5 strap where the strap reaches the block's edge: the west edge, and
    # the east edge or the notch. Both ends of such a strap are fed, and no point inside the block.
    die = block.getDieArea()
    notch_x = die.xMin() + round(NOTCH_X * die.dx())
    notch_y = die.yMin() + round(NOTCH_Y * die.dy())
    reach = EDGE_UM * scale
    lines = ["# Written by flow/power_sources.py from the met5 straps of the floorplan's power grid.", "[power]"]
    for name in NETS:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"error: no net {name}")
        spans = {}
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != SUPPLY_LAYER or box.getDX() < box.getDY():
                    continue
                y = (box.yMin() + box.yMax()) // 2
                low, high = spans.get(y, (box.xMin(), box.xMax()))
                spans[y] = (min(low, box.xMin()), max(high, box.xMax()))
        points = []
        for y, (low, high) in sorted(spans.items()):
            east = notch_x if y > notch_y else die.xMax()
            if low - die.xMin() <= reach and east - high <= reach:
                points += [(low / scale + 0.8, y / scale), (high / scale - 0.8, y / scale)]
        if not points:
            sys.exit(f"error: no {SUPPLY_LAYER} strap of {name} reaches the block's edges")
        entries = ", ".join(f'["{SUPPLY_LAYER}", {x:.2f}, {y:.2f}]' for x, y in points)
        lines.append(f"sources.{name} = [{entries}]")
        print(f"{name}: {len(points)} feed points on {len(points) // 2} of {len(spans)} straps")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
