#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CELL_MODELS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), os.environ.get("PDK", "sky130A"),
                           "libs.ref", "sky130_fd_sc_hd", "verilog")
MACRO_MODELS = os.path.join(ROOT, "sim", "macros")

CHAINS = 8
PERIOD_NS = 50                     # shift at 20 MHz, clk and pclk from one tester clock
EXTRA_CYCLES = 200                 # compared bits on the longest chain
TIMEOUT_S = 1800

SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s(e?)df\w*_\d+$")
PLAIN_FLOP = re.compile(r"sky130_fd_sc_hd__(e?)df\w*_\d+$")
BUFFER = re.compile(r"sky130_fd_sc_hd__(clk)?buf_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(clk)?inv_\d+$")
PHYSICAL = re.compile(r"tapvpwrvgnd|fill|decap")
SHIFT_PORTS = {"clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode", "scan_in", "scan_out"}

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def finish():
    print(f"scan_shift: {'FAIL' if failures else 'PASS'}" + (f" ({' '.join(failures)})" if failures else ""))
    sys.exit(1 if failures else 0)


def could_not_run(reason):
    print(f"scan_shift: FAIL (could_not_run) {reason}")
    sys.exit(1)


# NETLIST
class Netlist:
    def __init__(self):
        self.ports = {}            # name -> (direction, msb, lsb)
        self.port_order = []
        self.instances = []        # (cell, name, {pin: net})
        self.assigns = []          # (lhs, rhs)


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield "id", escaped
        elif word is not None:
            yield "id", word
        elif constant is not None:
            yield "const", constant
        elif number is not None:
            yield "num", number
        else:
            yield "sym", symbol


def read_statements(text):
    statement = []
    for kind, value in tokens(text):
        if kind == "sym" and value == ";":
            yield statement
            statement = []
        else:
            statement.append((kind, value))
    if statement:
        yield statement


def net_expression(items, start):
    """One net from items[start:]: a name with an optional bit select, or a constant."""
    kind, value = items[start]
    if kind == "const":
        return "const:" + value, start + 1
    if kind != "id":
        raise ValueError(f"unexpected {value!r} in a connection")
    position = start + 1
    if position + 2 < len(items) and items[position] == ("sym", "[") and items[position + 2] == ("sym", "]"):
        value = f"{value}[{items[position + 1][1]}]"
        position += 3
    return value, position


def parse_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    netlist = None
    for statement in read_statements(text):
        if not statement:
            continue
        head = statement[0][1]
        if head == "module":
            netlist = Netlist() if statement[1][1] == top else None
            continue
        if head == "endmodule":
            if netlist is not None and netlist.instances:
                return netlist
            netlist = None
            continue
        if netlist is None:
            continue
        if head in ("input", "output", "inout"):
            msb = lsb = None
            items = statement[1:]
            if items and items[0] == ("sym", "["):
                msb, lsb = int(items[1][1]), int(items[3][1])
                items = items[5:]
            for kind, value in items:
                if kind == "id":
                    netlist.ports[value] = (head, msb, lsb)
                    netlist.port_order.append(value)
            continue
        if head in ("wire", "reg", "supply0", "supply1", "endmodule"):
            continue
        if head == "assign":
            lhs, position = net_expression(statement, 1)
            if statement[position] != ("sym", "="):
                raise ValueError(f"cannot read assign to {lhs}")
            rhs, position = net_expression(statement, position + 1)
            if position != len(statement):
                raise ValueError(f"cannot read assign to {lhs}")
            netlist.assigns.append((lhs, rhs))
            continue
        if len(statement) < 3 or statement[0][0] != "id" or statement[1][0] != "id" or statement[2] != ("sym", "("):
            raise ValueError(f"cannot read statement starting {' '.join(v for _, v in statement[:4])}")
        cell, name = statement[0][1], statement[1][1]
        pins = {}
        position = 3
        while position < len(statement) and statement[position] != ("sym", ")"):
            if statement[position] == ("sym", ","):
                position += 1
                continue
            if statement[position] != ("sym", ".") or statement[position + 2] != ("sym", "("):
                raise ValueError(f"instance {name} has a connection by order")
            pin = statement[position + 1][1]
            position += 3
            if statement[position] == ("sym", ")"):
                position += 1
                continue
            if statement[position] == ("sym", "{"):
                bits = []
                position += 1
                while statement[position] != ("sym", "}"):
                    if statement[position] == ("sym", ","):
                        position += 1
                        continue
                    net, position = net_expression(statement, position)
                    bits.append(net)
                pins[pin] = tuple(bits)
                position += 1
            else:
                net, position = net_expression(statement, position)
                pins[pin] = net
            if statement[position] != ("sym", ")"):
                raise ValueError(f"instance {name} pin {pin} is not one net or one concatenation")
            position += 1
        netlist.instances.append((cell, name, pins))
    raise ValueError(f"module {top} with instances not found in {path}")


# CHAIN TRACE
class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = {}
        for index, (cell, name, pins) in enumerate(netlist.instances):
            if SCAN_FLOP.match(cell):
                if "SCD" in pins:
                    self.loads.setdefault(pins["SCD"], []).append(("scan", index))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                if "A" in pins:
                    self.loads.setdefault(pins["A"], []).append(("pass", index))
        for lhs, rhs in netlist.assigns:
            self.loads.setdefault(rhs, []).append(("assign", lhs))
        self.scan_outputs = {f"scan_out[{bit}]": bit for bit in range(CHAINS)}

    def endpoints(self, net, inverted):
        """Scan inputs and scan_out ports that net reaches through buffers, inverters and assigns."""
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_outputs:
                found.append(("port", self.scan_outputs[net], inverted))
            for kind, target in self.loads.get(net, []):
                if kind == "assign":
                    pending.append((target, inverted))
                    continue
                cell, name, pins = self.netlist.instances[target]
                if kind == "scan":
                    found.append(("flop", target, inverted))
                elif "X" in pins:
                    pending.append((pins["X"], inverted))
                elif "Y" in pins:
                    pending.append((pins["Y"], not inverted))
        return found

    def trace(self, chain):
        """Flops from scan_in[chain] to scan_out[chain], and whether the path inverts."""
        starts = [(f"scan_in[{chain}]", False)]
        flops = []
        visited = set()
        where = f"scan_in[{chain}]"
        while True:
            found = [item for net, inverted in starts for item in self.endpoints(net, inverted)]
            if not found:
                raise ChainError(f"broken after {where}: reaches no scan input and no scan_out")
            if len(found) > 1:
                names = [self.describe(item) for item in found[:4]]
                raise ChainError(f"forks after {where} to {', '.join(names)}")
            kind, target, inverted = found[0]
            if kind == "port":
                if target != chain:
                    raise ChainError(f"ends on scan_out[{target}]")
                return flops, inverted
            if target in visited:
                raise ChainError(f"loops back to {self.netlist.instances[target][1]}")
            visited.add(target)
            flops.append(target)
            cell, name, pins = self.netlist.instances[target]
            where = f"{name} (position {len(flops)})"
            starts = [(pins[pin], inverted ^ (pin == "Q_N")) for pin in ("Q", "Q_N") if pin in pins]

    def describe(self, item):
        kind, target, _ = item
        return f"scan_out[{target}]" if kind == "port" else self.netlist.instances[target][1]


class ChainError(Exception):
    pass


# SIMULATION
def write_bench(netlist, top, cycles, folder):
    pattern = [random.Random(7919 * cycle + 17).getrandbits(CHAINS) for cycle in range(cycles)]
    pattern_path = os.path.join(folder, "pattern.hex")
    with open(pattern_path, "w") as handle:
        handle.write("".join(f"{word:02x}\n" for word in pattern))

    declarations = []
    connections = []
    for port in netlist.port_order:
        direction, msb, lsb = netlist.ports[port]
        if port in ("clk", "pclk"):
            connections.append(f".{port}(tester_clock)")
            continue
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        declarations.append(f"  {'reg' if direction == 'input' else 'wire'} {width}{port};")
        connections.append(f".{port}({port})")
    held = [port for port in netlist.port_order
            if netlist.ports[port][0] == "input" and port not in SHIFT_PORTS]
    lines = [
        "`timescale 1ns / 1ps",
        "module scan_shift_tb;",
        "  reg tester_clock = 1'b0;",
        *declarations,
        f"  reg [7:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "",
        f"  {top} dut ({', '.join(connections)});",
        "",
        f"  always #{PERIOD_NS // 2} tester_clock = ~tester_clock;",
        "",
        "  initial begin",
        f"    $readmemh(\"{pattern_path}\", pattern);",
        "    scan_en = 1'b1;",
        "    test_mode = 1'b1;",
        "    rst_n = 1'b1;",
        "    presetn = 1'b1;",
        "    scan_in = 8'h00;",
        *[f"    {port} = '0;" for port in held],
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge tester_clock);",
        "      $display(\"SHIFT %0d %b\", cycle, scan_out);",
        "      scan_in = pattern[cycle];",
        "    end",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    bench = os.path.join(folder, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return bench, pattern


def simulate(netlist_path, bench, folder):
    executable = os.path.join(folder, "scan_shift.vvp")
    macro_models = sorted(os.path.join(MACRO_MODELS, name) for name in os.listdir(MACRO_MODELS)
                          if name.endswith(".v"))
    # Flops get a unit clock-to-Q delay and every other cell none, so that the clock reaches all flops before
    # any of them changes, whatever the depth of the tree and the clock gates.
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb",
                       "-o", executable, bench, netlist_path, *macro_models,
                       os.path.join(CELL_MODELS, "primitives.v"), os.path.join(CELL_MODELS, "sky130_fd_sc_hd.v")]
    started = time.time()
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=TIMEOUT_S)
    with open(os.path.join(folder, "compile.log"), "w") as handle:
        handle.write(" ".join(compile_command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        could_not_run(f"iverilog exit {result.returncode}: {(result.stdout + result.stderr).strip()[-400:]}")
    compiled = time.time()
    log = os.path.join(folder, "simulation.log")
    with open(log, "w") as handle:
        result = subprocess.run(["vvp", "-n", executable], stdout=handle, stderr=subprocess.STDOUT,
                                timeout=TIMEOUT_S)
    if result.returncode != 0:
        could_not_run(f"vvp exit {result.returncode}, see {log}")
    print(f"NOTE simulation: compiled in {compiled - started:.0f} s, ran in {time.time() - compiled:.0f} s")
    return log


def read_shifts(log, cycles):
    outputs = {}
    done = False
    with open(log) as handle:
        for line in handle:
            match = re.match(r"SHIFT (\d+) ([01xzXZ]{8})$", line.strip())
            if match:
                outputs[int(match.group(1))] = match.group(2).lower()
            elif line.strip() == "SHIFT DONE":
                done = True
    if not done or sorted(outputs) != list(range(cycles)):
        could_not_run(f"simulation log {log} has {len(outputs)} of {cycles} cycles")
    return [outputs[cycle] for cycle in range(cycles)]


def compare(chain, length, inverted, pattern, outputs):
    expected = [None] * len(outputs)
    for cycle in range(length, len(outputs)):
        bit = (pattern[cycle - length] >> chain) & 1
        expected[cycle] = str(bit ^ inverted)
    seen = [word[CHAINS - 1 - chain] for word in outputs]
    compared = list(range(length, len(outputs)))
    wrong = [cycle for cycle in compared if seen[cycle] != expected[cycle]]
    unknown = sum(1 for cycle in compared if seen[cycle] not in "01")
    return compared, wrong, unknown


# MAIN
def write_netlist(odb, folder):
    netlist_path = os.path.join(folder, "netlist.v")
    script = os.path.join(folder, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{odb}}}\n"
                     "set removed {}\n"
                     "foreach lib [[ord::get_db] getLibs] {\n"
                     "  foreach master [$lib getMasters] {\n"
                     f"    if {{[regexp {{{PHYSICAL.pattern}}} [$master getName]]}} {{\n"
                     "      lappend removed [$master getName]\n"
                     "    }\n"
                     "  }\n"
                     "}\n"
                     f"write_verilog -remove_cells $removed {{{netlist_path}}}\n")
    result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", script],
                            capture_output=True, text=True, timeout=TIMEOUT_S)
    if result.returncode != 0 or not os.path.isfile(netlist_path):
        could_not_run(f"openroad could not write the netlist of {odb}: {(result.stdout + result.stderr)[-400:]}")
    return netlist_path


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--netlist")
    parser.add_argument("--top", default="hsc")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "h_own", "scan"))
    args = parser.parse_args()

    given = args.odb or args.netlist
    if not os.path.isfile(given):
        could_not_run(f"{given} is missing")
    os.makedirs(args.out, exist_ok=True)
    netlist_path = write_netlist(os.path.abspath(args.odb), args.out) if args.odb else os.path.abspath(args.netlist)
    try:
        netlist = parse_netlist(netlist_path, args.top)
    except (ValueError, IndexError) as error:
        could_not_run(f"cannot read {netlist_path}: {error}")

    missing = sorted(port for port in SHIFT_PORTS if port not in netlist.ports)
    wrong_width = [port for port in ("scan_in", "scan_out")
                   if port in netlist.ports and netlist.ports[port][1:] != (CHAINS - 1, 0)]
    if missing or wrong_width:
        could_not_run(f"ports missing {missing} or not {CHAINS} bits wide {wrong_width}")

    # TRACE
    tracer = Tracer(netlist)
    scan_flops = sum(1 for cell, _, _ in netlist.instances if SCAN_FLOP.match(cell))
    lengths = {}
    inversions = {}
    chained = set()
    for chain in range(CHAINS):
        try:
            flops, inverted = tracer.trace(chain)
        except ChainError as error:
            report(f"chain_{chain}", False, f"trace {error}")
            continue
        lengths[chain] = len(flops)
        inversions[chain] = int(inverted)
        chained.update(flops)
    unchained = [netlist.instances[index][1] for index, (cell, _, _) in enumerate(netlist.instances)
                 if SCAN_FLOP.match(cell) and index not in chained]
    plain_flops = sum(1 for cell, _, _ in netlist.instances if PLAIN_FLOP.match(cell))
    if plain_flops:
        print(f"NOTE {plain_flops} flops without scan, not judged here")
    if len(lengths) == CHAINS:
        report("unchained", not unchained,
               f"{len(chained)} of {scan_flops} scan flops on the chains"
               + (f", not on any: {', '.join(unchained[:3])}" if unchained else ""))
    if not lengths:
        finish()

    # SHIFT
    cycles = max(lengths.values()) + EXTRA_CYCLES
    bench, pattern = write_bench(netlist, args.top, cycles, args.out)
    log = simulate(netlist_path, bench, args.out)
    outputs = read_shifts(log, cycles)
    for chain in sorted(lengths):
        length, inverted = lengths[chain], inversions[chain]
        compared, wrong, unknown = compare(chain, length, inverted, pattern, outputs)
        detail = f"{length} flops{', inverting' if inverted else ''}, {len(compared)} bits compared"
        if not compared:
            report(f"chain_{chain}", False, detail)
        elif wrong:
            report(f"chain_{chain}", False,
                   f"{detail}, {len(wrong)} wrong ({unknown} unknown), first at cycle {wrong[0]}")
        else:
            report(f"chain_{chain}", True, f"{detail}, all equal the input delayed by {length} cycles")
    finish()


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except subprocess.TimeoutExpired as error:
        could_not_run(f"time-out after {error.timeout} s: {' '.join(error.cmd[:2])}")
    except Exception as error:
        could_not_run(f"{type(error).__name__}: {error}")
