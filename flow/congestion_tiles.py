import argparse
import collections
import re
import sys

BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
OVERFLOW = re.compile(r"overflow:(\d+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--tile", type=float, default=250.0)
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    # Each marker gives its overflow in a comment line and its place in the bbox line after it.
    tiles = collections.Counter()
    overflow = None
    markers = 0
    with open(args.report) as handle:
        for line in handle:
            found = OVERFLOW.search(line)
            if found:
                overflow = int(found.group(1))
                continue
            found = BOX.search(line)
            if found:
                if overflow is None:
                    sys.exit(f"error: marker without overflow before: {line.strip()}")
                x = (float(found.group(1)) + float(found.group(3))) / 2
                y = (float(found.group(2)) + float(found.group(4))) / 2
                tiles[(int(x // args.tile * args.tile), int(y // args.tile * args.tile))] += overflow
                overflow = None
                markers += 1
    print(f"{markers} markers, overflow {sum(tiles.values())}")
    print("tile x  tile y  overflow")
    for (x, y), value in tiles.most_common(args.top):
        print(f"{x:6d}  {y:6d}  {value:8d}")


if __name__ == "__main__":
    main()
