import argparse
import re
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import notch  # noqa: E402

import odb

# Layers that the block's cells, macros and signal routes occupy. met5 holds only the supply straps, which
# the abstract gives as pins.
BLOCKED_LAYERS = ["li1", "met1", "met2", "met3", "met4"]
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"
CLOCK_PORTS = ["clk", "pclk"]


def fail(message):
    sys.exit(f"handoff_lef: {message}")


# OUTLINE
def notch_box(block):
    try:
        return notch.notch_corner(block)
    except ValueError as error:
        fail(str(error))


def microns(value, scale):
    return f"{value / scale:.3f}".rstrip("0").rstrip(".")


# PINS
def pin_blocks(text):
    blocks = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, flags=re.M | re.S)
    if not blocks:
        fail("no PIN in the raw abstract")
    return blocks


def checked_pin(name, body, supplies):
    layers = re.findall(r"LAYER (\S+) ;", body)
    if not layers or "RECT" not in body:
        fail(f"pin {name} has no shape, so it was never placed")
    if name in supplies:
        if set(layers) != {SUPPLY_LAYER}:
            fail(f"supply pin {name} has shapes on {sorted(set(layers))}, not only {SUPPLY_LAYER}")
        use = "POWER" if supplies[name] == "POWER" else "GROUND"
        body = re.sub(r"USE \w+ ;", f"USE {use} ;", body)
        body = re.sub(r"DIRECTION \w+ ;", "DIRECTION INOUT ;", body)
    elif any(layer not in SIGNAL_LAYERS for layer in layers):
        fail(f"signal pin {name} on {sorted(set(layers))}")
    elif name in CLOCK_PORTS:
        body = re.sub(r"USE \w+ ;", "USE CLOCK ;", body)
    return f"  PIN {name}\n{body}  END {name}\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--raw", required=True, help="write_abstract_lef output")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    if odb.read_db(database, args.odb) is None:
        fail(f"cannot read {args.odb}")
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    if die.xMin() != 0 or die.yMin() != 0:
        fail("the die does not start at the origin")
    width, height = die.xMax(), die.yMax()
    notch_x, notch_y = notch_box(block)
    supplies = {net.getName(): net.getSigType() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}

    with open(args.raw) as handle:
        raw = handle.read()
    header = raw.split("MACRO", 1)[0]
    if "DATABASE MICRONS" not in header:
        fail("the raw abstract has no UNITS")
    blocks = pin_blocks(raw)
    pins = [checked_pin(name, body, supplies) for name, body in blocks]
    names = {name for name, _ in blocks}
    missing = sorted(bterm.getName() for bterm in block.getBTerms() if bterm.getName() not in names)
    if missing:
        fail(f"{len(missing)} ports without a pin in the raw abstract ({missing[0]} ...)")
    if not all(block.findBTerm(name) for name in CLOCK_PORTS):
        fail(f"no clock port among {' '.join(CLOCK_PORTS)}")

    def point(x, y):
        return f"{microns(x, scale)} {microns(y, scale)}"

    outline = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
    arms = [(0, 0, width, notch_y), (0, notch_y, notch_x, height)]
    lines = [header.rstrip("\n"), "", "MACRO hsc", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN hsc 0 0 ;",
             f"  SIZE {microns(width, scale)} BY {microns(height, scale)} ;", "  SYMMETRY X Y ;"]
    lines.append("".join(pins).rstrip("\n"))

    # OBSTRUCTIONS
    # The OVERLAP polygon gives the L to placers. The routing layers are blocked over both arms, never over
    # the notch, which belongs to the frame-buffer controller.
    lines += ["  OBS", "    LAYER OVERLAP ;", "      POLYGON " + " ".join(point(x, y) for x, y in outline) + " ;"]
    for layer in BLOCKED_LAYERS:
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      RECT {point(x0, y0)} {point(x1, y1)} ;" for x0, y0, x1, y1 in arms]
    lines += ["  END", "END hsc", "", "END LIBRARY", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"handoff_lef: {args.out}, {microns(width, scale)} x {microns(height, scale)} um, notch from "
          f"({point(notch_x, notch_y)}), {len(pins)} pins")


if __name__ == "__main__":
    main()
