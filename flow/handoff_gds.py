import argparse
import os
import shutil
import sys

import klayout.db as kdb

TOP = "hsc"


def fail(message):
    sys.exit(f"handoff_gds: {message}")


def drawn(layout, name):
    """True when the cell exists and holds shapes of its own or below it."""
    cell = layout.cell(name)
    return cell is not None and not cell.bbox().empty()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the flow's GDS")
    parser.add_argument("--macros", nargs="+", required=True, help="the kit's SRAM GDS files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in [args.gds] + args.macros:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail(f"top cells {tops}, expected only {TOP}")

    names = {path: os.path.splitext(os.path.basename(path))[0] for path in args.macros}
    for name in names.values():
        if layout.cell(name) is None:
            fail(f"{args.gds} places no {name}")
    missing = [path for path, name in names.items() if not drawn(layout, name)]
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)

    # COPY OR MERGE
    # The flow merges the SRAM layouts when it writes the GDS, so normally the file goes out unchanged. A GDS
    # with an empty SRAM cell gets the kit's layout in its place.
    if not missing:
        shutil.copyfile(args.gds, args.out)
        print(f"handoff_gds: {args.out} copied, SRAM layouts present ({', '.join(sorted(names.values()))})")
        return
    options = kdb.LoadLayoutOptions()
    options.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in missing:
        layout.read(path, options)
    still = [names[path] for path in missing if not drawn(layout, names[path])]
    if still:
        fail(f"no layout for {', '.join(still)} after merging")
    if [cell.name for cell in layout.top_cells()] != [TOP]:
        fail("merging left more than one top cell")
    layout.write(args.out)
    print(f"handoff_gds: {args.out} written, merged {', '.join(names[path] for path in missing)}")


if __name__ == "__main__":
    main()
