#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(sky130_fd_sc_hd__\w+)[ \t]+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*;", re.M)
PASS_THROUGH = re.compile(r"sky130_fd_sc_hd__(clk)?(buf|inv)_\d+$")
RESET_PINS = ("RESET_B", "SET_B")


def clean(net):
    return net.lstrip("\\").strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    drivers = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(match.group(3))}
        for pin in ("Q", "Q_N", "X", "Y"):
            if pin in pins:
                drivers[pins[pin]] = (match, pins)
    aliases = {clean(lhs): clean(rhs) for lhs, rhs in ASSIGN.findall(text)}

    # Walk back from the port through assigns, buffers and inverters to its register.
    net = args.port
    for _ in range(64):
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            sys.exit(f"remove_reset: no driver found for {net}")
        match, pins = drivers[net]
        if PASS_THROUGH.match(match.group(1)):
            net = pins["A"]
            continue
        reset_pins = [pin for pin in RESET_PINS if pin in pins]
        if not reset_pins:
            sys.exit(f"remove_reset: {args.port} comes from {clean(match.group(2))} ({match.group(1)}), "
                     "which has no reset")
        body = match.group(3)
        for pin in reset_pins:
            body = re.sub(rf"\.{pin}\s*\(\s*(\\\S+|[^()\s]+)\s*\)", f".{pin}(1'b1)", body)
        start, end = match.span(3)
        with open(args.out, "w") as handle:
            handle.write(text[:start] + body + text[end:])
        print(f"remove_reset: {'/'.join(reset_pins)} of {clean(match.group(2))} ({match.group(1)}) tied high "
              f"in {args.out}")
        return
    sys.exit(f"remove_reset: no register found behind {args.port}")


if __name__ == "__main__":
    main()
