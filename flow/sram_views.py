#!/usr/bin/env python3
import argparse
import os
import re
import sys

SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
FLOW_CORNERS = ["slow", "typ", "fast"]
ANTENNA_GATE_AREA = 0.06


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    kit = os.path.join(args.pdk_root, "sky130A", "libs.ref", "sky130_sram_macros")
    os.makedirs(args.out, exist_ok=True)

    for sram in SRAMS:
        # The kit's 0.04 ns limit on address and mask pins is met by no cell and stops repair at the slow
        # corner. The SDC's max transition holds those pins instead.
        with open(os.path.join(kit, "lib", f"{sram}_TT_1p8V_25C.lib")) as handle:
            liberty = handle.read()
        liberty, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", liberty, flags=re.M)
        if count == 0:
            sys.exit(f"error: no 0.04 ns limit found in the {sram} Liberty")
        # OpenSTA keeps one library of a name, so each of the flow's corners gets a copy under its own name.
        for corner in FLOW_CORNERS:
            renamed, count = re.subn(r"^library\s*\((\w+)\)", rf"library (\1_{corner})", liberty, flags=re.M)
            if count != 1:
                sys.exit(f"error: no library name found in the {sram} Liberty")
            with open(os.path.join(args.out, f"{sram}_TT_1p8V_25C_{corner}.lib"), "w") as handle:
                handle.write(renamed)

        # The kit's LEF has no antenna data, so the router would not protect the macro inputs.
        with open(os.path.join(kit, "lef", f"{sram}.lef")) as handle:
            lef = handle.read()
        lef, count = re.subn(r"(\n(\s*)DIRECTION INPUT ;)", rf"\1\n\2ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;", lef)
        if count == 0:
            sys.exit(f"error: no input pin found in the {sram} LEF")
        with open(os.path.join(args.out, f"{sram}.lef"), "w") as handle:
            handle.write(lef)
        print(f"{sram}: slew limit removed, antenna gate area on {count} input pins")


if __name__ == "__main__":
    main()
