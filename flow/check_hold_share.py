import argparse
import collections
import os
import re
import sys

import odb

LIMIT_PCT = 8.0                    # hold buffers against standard-cell area, from the specification

# repair_timing -hold names every buffer that it inserts hold<N> (makeUniqueInstName("hold") in the
# resizer). Later resizing swaps the master and keeps the name.
HOLD_NAME = re.compile(r"(^|[/.])hold\d+$")
DELAY_MASTER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*)_\d+$")
PHYSICAL_MASTER = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|lpflow_decapkapwr)_\d+$")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def could_not_run(reason):
    print(f"check_hold_share: FAIL (could_not_run) {reason}")
    sys.exit(1)


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd", "lef")
    return [os.path.join(platform, "sky130_fd_sc_hd.tlef"), os.path.join(platform, "sky130_fd_sc_hd_merged.lef")]


def load(args):
    for path in [args.odb or args.def_file] + ([] if args.odb else args.lef):
        if not os.path.isfile(path):
            could_not_run(f"{path} is missing")
    database = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(database, args.odb)
    else:
        for lef in args.lef:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), args.def_file)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        could_not_run("no block in the database")
    return block


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="*", default=None, help="for --def; the platform's LEFs by default")
    args = parser.parse_args()
    if args.lef is None:
        args.lef = default_lefs()
    block = load(args)

    # AREAS
    # The denominator is every standard cell, buffers, the clock tree and antenna diodes included, without
    # macros, taps, fill and decap.
    to_um2 = block.getDbUnitsPerMicron() ** 2
    cell_area = 0.0
    cell_count = 0
    hold_area = 0.0
    hold_masters = collections.Counter()
    misnamed = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES or PHYSICAL_MASTER.match(name):
            continue
        area = master.getWidth() * master.getHeight() / to_um2
        cell_area += area
        cell_count += 1
        if HOLD_NAME.search(inst.getName()):
            if DELAY_MASTER.match(name):
                hold_area += area
                hold_masters[name] += 1
            else:
                misnamed.append(f"{inst.getName()} ({name})")
    if cell_area <= 0:
        could_not_run("no standard cells in the block")

    hold_count = sum(hold_masters.values())
    share = 100.0 * hold_area / cell_area
    passed = share < LIMIT_PCT
    if hold_masters:
        print("NOTE hold buffers by master: " + ", ".join(f"{name.split('__')[-1]} {count}"
                                                          for name, count in hold_masters.most_common()))
    if misnamed:
        print(f"NOTE named like hold buffers but not buffers, left out: {', '.join(misnamed[:5])}")
    print(f"{'PASS' if passed else 'FAIL'} hold_share: {hold_count} hold buffers, {hold_area:.1f} um2, "
          f"{share:.2f}% of {cell_area:.1f} um2 in {cell_count} standard cells (limit {LIMIT_PCT:g}%)")
    print(f"check_hold_share: {'PASS' if passed else 'FAIL (hold_share)'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        could_not_run(f"{type(error).__name__}: {error}")
