import argparse
import collections
import json
import os
import re
import sys
import tomllib

SLEW_NS = 0.1                      # clock-pin slew at which a flop's Liberty is read
SLEW_RANGE_NS = (0.01, 0.023, 0.053, 0.1, 0.122, 0.15)   # the kit's index points up to the 150 ps clock-pin limit
OPEN_DUTY = 0.5

UNITS = [
    (re.compile(r"g_lane\[(\d+)\]\.u_lane\."), "lane {}"),
    (re.compile(r"u_residual_store\.u_bank_\d+\."), "bank wrappers R0 to R7"),
    (re.compile(r"u_residual_store\."), "residual store crossbars and control"),
    (re.compile(r"u_spectrum_mem\."), "spectrum memory wrapper"),
    (re.compile(r"u_coef_mem\."), "coefficient memory wrapper"),
    (re.compile(r"u_select\."), "selection"),
    (re.compile(r"u_quantize\."), "quantizer"),
    (re.compile(r"u_sequencer\."), "sequencer"),
    (re.compile(r"u_coder\."), "coder"),
    (re.compile(r"u_load\."), "load"),
    (re.compile(r"u_fetch_arbiter\."), "fetch arbiter"),
    (re.compile(r"u_apb_regs\."), "APB registers"),
    (re.compile(r"u_reset_sync_(?:core|apb)\."), "reset synchronizers"),
]
CLOCK_TREE = "clock network, flow-inserted"
UNATTRIBUTED = "unattributed"
PHYSICAL = "fill, taps and antenna diodes"

# CLOCK TREES
# Release 1.0's tree is the tree builder's (CLOCK_TREE = leaf). The builder names a buffer after the net that it
# drives, so clkbuf_* can carry a hierarchical name.
LEAF_TREE_NAME = re.compile(r"(clkbuf_.+|clock_entry\d+|branch_delay_\d+|register_split_\d+|clkload\d+)$")
LEAF_TREE_KINDS = ["trunk and distribution", "delay buffers (branch_delay)", "register buffers (register_split)",
                   "clock gates", "gated subtrees", "dummy loads (clkload)", "repair buffers on clock nets",
                   "other cells with a clock output"]

# The hooks build the whole tree (CLOCK_TREE = gates) and name every buffer by its place in it.
GATE_TREE = [
    (re.compile(r"p?clk_(entry|trunk|hub)\d+$"), "trunk and hub"),
    (re.compile(r"clock_(branch|node)\d+$"), "branches and nodes"),
    (re.compile(r"clock_delay\d+$"), "delay buffers (chains)"),
    (re.compile(r"clock_unit\d+$"), "unit buffers of ungated groups"),
    (re.compile(r"clock_leaf\d+$"), "leaf buffers"),
]
GATE_TREE_KINDS = ["trunk and hub", "branches and nodes", "delay buffers (chains)", "unit buffers of ungated groups",
                   "clock gates", "leaf buffers", "repair buffers on clock nets", "other cells with a clock output"]
GATE_TREE_ENTRY = re.compile(r"p?clk_entry\d+$")

# Cells of the repair stages, in either tree (final_slew: the final ECO's buffer round a macro)
REPAIR_NAME = re.compile(r"(clock_pin_slew|place|wire|hold|rebuffer|split|clone|load_slew|routed_slew|final_slew|macro_output"
                         r"|max_cap|max_length|input|output)\d+$")
SYNTH_NAME = re.compile(r"_\d+_(_\d+)?$")
COPY = re.compile(r"_copy\d+$")
GROUPS = ["macro", "clock", "sequential", "combinational", "pad"]


def fail(message):
    print(f"power_table: FAIL ({message})", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def base_pin(pin):
    return re.sub(r"\[.*", "", pin)


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|\\\s*\n|[^\s{}();:,"]+')


def liberty_group(text, path):
    """The first group of text as (kind, args, simple attributes, subgroups). Complex attributes are dropped."""
    tokens = [token for token in LIBERTY_TOKEN.findall(re.sub(r"/\*.*?\*/", " ", text, flags=re.S))
              if not token.startswith("\\")]
    position = 0

    def word(token):
        return token[1:-1] if token.startswith('"') else token

    def statement():
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            position += 1
            words = []
            while tokens[position] not in (";", "}"):
                words.append(word(tokens[position]))
                position += 1
            if tokens[position] == ";":
                position += 1
            return ("attribute", (name, " ".join(words)))
        if tokens[position] != "(":
            raise ValueError(f"{tokens[position]!r} after {name}")
        position += 1
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(word(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            attributes, groups = {}, []
            while tokens[position] != "}":
                kind, content = statement()
                if kind == "attribute":
                    attributes[content[0]] = content[1]
                elif kind == "group":
                    groups.append(content)
            position += 1
            return ("group", (name, args, attributes, groups))
        if position < len(tokens) and tokens[position] == ";":
            position += 1
        return ("complex", None)

    try:
        kind, content = statement()
    except (IndexError, ValueError) as error:
        fail(f"{path}: cannot read the Liberty near token {position} ({error})")
    if kind != "group":
        fail(f"{path}: a cell is not a group")
    return content


def braced(text, start, path, what):
    """The text between the first { at or after start and its matching }."""
    opening = text.find("{", start)
    if opening < 0:
        fail(f"{path}: {what} has no body")
    depth, position = 1, opening + 1
    brace = re.compile(r"[{}]")
    while depth:
        found = brace.search(text, position)
        if not found:
            fail(f"{path}: {what} is not closed")
        depth += 1 if found[0] == "{" else -1
        position = found.end()
    return text[opening + 1:position - 1]


def clock_pin_energy(text, pin, path):
    """Each internal_power group of the pin as (when, rise table, fall table), a table as [(slew ns, pJ)]."""
    match = re.search(r'\bpin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)', text)
    if not match:
        fail(f"{path}: no pin {pin}")
    body = braced(text, match.end(), path, f"pin {pin}")
    found = []
    for power in re.finditer(r"\binternal_power\s*\(\s*\)", body):
        group = braced(body, power.end(), path, f"internal_power of {pin}")
        when = re.search(r'\bwhen\s*:\s*"([^"]*)"', group)
        tables = []
        for edge in ("rise_power", "fall_power"):
            start = re.search(r"\b" + edge + r"\s*\([^)]*\)", group)
            if not start:
                fail(f"{path}: an internal_power of pin {pin} has no {edge}")
            content = braced(group, start.end(), path, f"{edge} of {pin}")
            index = re.search(r'index_1\s*\(\s*"([^"]*)"', content)
            values = re.search(r'values\s*\(\s*"([^"]*)"', content)
            if not values:
                fail(f"{path}: {edge} of pin {pin} has no values")
            values = [float(item) for item in values[1].split(",")]
            slews = [float(item) for item in index[1].split(",")] if index else [0.0]
            if len(slews) != len(values):
                fail(f"{path}: {edge} of pin {pin} has {len(values)} values for {len(slews)} slews")
            tables.append(list(zip(slews, values)))
        found.append((when[1] if when else "", *tables))
    if not found:
        fail(f"{path}: pin {pin} has no internal_power")
    return found


def liberty_cell(text, path):
    _, _, attributes, groups = liberty_group(text, path)
    cell = {"area": float(attributes.get("area", "nan")), "pins": {}, "clock_pins": [],
            "clock_gate": "clock_gating_integrated_cell" in attributes, "macro": False, "energy": {}}
    for kind, args, pin_attributes, children in groups:
        if kind in ("pin", "bus"):
            direction = pin_attributes.get("direction")
            for child in children:
                if child[0] == "pin" and direction is None:
                    direction = child[2].get("direction")
            cell["pins"][base_pin(args[0])] = direction
            if pin_attributes.get("clock") == "true":
                cell["clock_pins"].append(base_pin(args[0]))
    for pin in cell["clock_pins"]:
        cell["energy"][pin] = clock_pin_energy(text, pin, path)
    return cell


def read_liberty(path, wanted):
    text = open(need(path)).read()
    starts = list(re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M))
    cells = {}
    for index, match in enumerate(starts):
        if match[1] in wanted:
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[match[1]] = liberty_cell(text[match.start():end], path)
    return cells


def at_slew(table, slew):
    if len(table) == 1 or slew <= table[0][0]:
        return table[0][1]
    for (low, low_value), (high, high_value) in zip(table, table[1:]):
        if slew <= high:
            return low_value + (high_value - low_value) * (slew - low) / (high - low)
    return table[-1][1]


def edge_energy(cell, pin, slew):
    """pJ of one rise plus one fall of a clock pin with a single, unconditional internal_power."""
    groups = cell["energy"][pin]
    if len(groups) != 1 or groups[0][0]:
        fail(f"{pin} has conditional internal power, which the clock-pin estimate does not read")
    return at_slew(groups[0][1], slew) + at_slew(groups[0][2], slew)


# NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\[[^\]]*\]|[(){},;.=:]")


def read_netlist(path):
    """Instances as {name: (cell, [(pin, net)])} and the top's ports as {name: direction}."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(need(path)).read(), flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    instances, ports, alias = {}, {}, {}
    position = 0

    # The timer drops every backslash of a name, escaped or inside one, so the same is done here.
    def plain(token):
        return token.replace("\\", "")

    def bits(select):
        high, low = (int(item) for item in select[1:-1].split(":"))
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def expression():
        nonlocal position
        if tokens[position] == "{":
            position += 1
            nets = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                else:
                    nets.extend(expression())
            position += 1
            return nets
        if tokens[position] == ")":
            return []
        token = tokens[position]
        position += 1
        if re.match(r"\d+'", token):
            return [None]
        name = plain(token)
        if position < len(tokens) and tokens[position].startswith("["):
            select = tokens[position]
            position += 1
            if ":" in select:
                return [f"{name}[{bit}]" for bit in bits(select)]
            return [f"{name}{select}"]
        return [name]

    try:
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token == "endmodule":
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position].startswith("["):
                    width = tokens[position]
                    position += 1
                while tokens[position] != ";":
                    if tokens[position] != "," and token != "wire":
                        name = plain(tokens[position])
                        for bit in (bits(width) if width else [None]):
                            ports[name if bit is None else f"{name}[{bit}]"] = token
                    position += 1
                position += 1
            elif token == "assign":
                position += 1
                left = expression()
                if tokens[position] != "=":
                    raise ValueError("assign without =")
                position += 1
                for one, other in zip(left, expression()):
                    if one and other:
                        alias[one] = other
                position += 1
            else:
                cell, name = token, plain(tokens[position + 1])
                if tokens[position + 2] != "(":
                    raise ValueError(f"instance {name} of {cell} has no connection list")
                position += 3
                pins = []
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != "." or tokens[position + 2] != "(":
                        raise ValueError(f"instance {name}: only named connections are read")
                    pin = tokens[position + 1]
                    position += 3
                    nets = expression()
                    if tokens[position] != ")":
                        raise ValueError(f"instance {name}: pin {pin} is not closed")
                    position += 1
                    if len(nets) == 1:
                        pins.append((pin, nets[0]))
                    else:
                        pins.extend((f"{pin}[{len(nets) - 1 - bit}]", net) for bit, net in enumerate(nets))
                if tokens[position + 1] != ";":
                    raise ValueError(f"instance {name} is not closed by ;")
                position += 2
                instances[name] = (cell, pins)
    except (IndexError, ValueError) as error:
        fail(f"{path}: cannot read the netlist near token {position} ({error})")

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    if alias:
        instances = {name: (cell, [(pin, resolve(net)) for pin, net in pins])
                     for name, (cell, pins) in instances.items()}
    return instances, ports


# SIGN-OFF DATA
def read_components(path):
    """Instance to master, for every component of the DEF, fill and taps included."""
    components, declared = {}, None
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            if declared is None:
                if match := re.match(r"COMPONENTS (\d+) ;", line):
                    declared = int(match[1])
                continue
            words = line.split()
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words and words[0] == "-" and len(words) >= 3:
                components[words[1].replace("\\", "")] = words[2]
            elif not words or words[0] != "+":
                fail(f"{path} line {number}: cannot read {line.strip()[:120]!r}")
    if declared is None or len(components) != declared:
        fail(f"{path}: {len(components)} components read where COMPONENTS says {declared}")
    return components


def read_instances(path):
    rows = []
    with open(need(path)) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows.append((fields[0], fields[1], *(float(field) for field in fields[2:])))
            except ValueError:
                fail(f"{path} line {number}: cannot read {line.strip()[:120]!r}")
    if not rows:
        fail(f"{path}: no instances")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Pin (instance.pin) or port to (transitions per second, duty)."""
    activity = {}
    depth = 0
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            # The file ends with the Tcl loop that applies the table, which is skipped as a whole.
            if depth or line.startswith("foreach "):
                depth += line.count("{") - line.count("}")
                continue
            if not line.strip():
                continue
            match = ACTIVITY.match(line)
            try:
                if not match:
                    raise ValueError
                activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
            except ValueError:
                fail(f"{path} line {number}: cannot read {line[:120]!r}")
    if depth:
        fail(f"{path}: the closing loop is not closed")
    if "clk" not in activity:
        fail(f"{path} has no entry for clk")
    return activity


def read_timer_groups(path):
    """Instance to 'sequential' or 'clock', as the sign-off command wrote them: first every register, then every
    instance with a clock on an output, which wins."""
    groups = {}
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if words and words[0] == "GROUP" and len(words) == 3 and words[1] in ("sequential", "clock"):
                groups[words[2]] = words[1]
            elif words and words[0] not in ("CLOCK", "SCRIPT"):
                fail(f"{path} line {number}: cannot read {line.strip()[:120]!r}")
    if not groups:
        fail(f"{path} has no GROUP lines")
    return groups


def read_figures(path, keys):
    with open(need(path)) as report:
        figures = json.load(report).get("figures", {})
    if absent := [key for key in keys if key not in figures]:
        fail(f"{path} has no figure {', '.join(absent)}")
    return figures


# DESIGN
class Design:
    def __init__(self, rows, instances, ports, library, timer_groups):
        self.rows = rows
        self.power = {row[0]: row for row in rows}
        self.instances = instances
        self.library = library
        self.timer_groups = timer_groups
        self.physical = set()
        missing = []
        for name, cell, *values in rows:
            if cell in library and library[cell]["macro"] and name not in instances:
                missing.append(name)
            elif name in instances:
                if cell != instances[name][0]:
                    fail(f"{name} is a {cell} in instances.tsv and a {instances[name][0]} in the netlist")
                if cell not in library:
                    fail(f"{cell} ({name}) is in no Liberty")
                if not self.has_output(cell):
                    self.physical.add(name)
            elif cell not in library:
                if values[3]:
                    fail(f"{name} ({cell}) has power and no Liberty")
                self.physical.add(name)
            elif not self.has_output(cell):
                self.physical.add(name)
            else:
                missing.append(name)
        if missing:
            fail(f"{len(missing)} instances of instances.tsv are not in the netlist, e.g. {missing[0]}")
        if extra := [name for name in instances if name not in self.power]:
            fail(f"{len(extra)} instances of the netlist are not in instances.tsv, e.g. {extra[0]}")

        self.drivers, self.loads = {}, collections.defaultdict(list)
        for name, direction in ports.items():
            if direction == "input":
                self.drivers[name] = (None, name)
            elif direction == "output":
                self.loads[name].append((None, name))
        for name, (cell, pins) in instances.items():
            if name in self.physical:
                continue
            for pin, net in pins:
                direction = library[cell]["pins"].get(base_pin(pin))
                if direction is None:
                    fail(f"{name}: {cell} has no pin {pin} in its Liberty")
                if net is None:
                    continue
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.sources = {}

    def has_output(self, cell):
        return any(direction == "output" for direction in self.library[cell]["pins"].values())

    def cell(self, name):
        return self.library[self.power[name][1]]

    def group(self, name):
        if self.power[name][1] in self.library and self.cell(name)["macro"]:
            return "macro"
        return self.timer_groups.get(name, "combinational")

    def pins(self, name, direction):
        cell = self.cell(name)
        return [(pin, net) for pin, net in self.instances[name][1] if cell["pins"].get(base_pin(pin)) == direction]

    def net(self, name, pin):
        return dict(self.instances[name][1]).get(pin)

    def clock_source(self, net):
        """The nearest clock gate above a net through single-input cells, as ('gate', instance), or what ends the
        trace: ('port', name), ('logic', instance) or ('undriven', net)."""
        trail = []
        result = None
        while net not in self.sources:
            if net in trail:
                fail(f"the clock trace from {trail[0]} runs in a loop")
            trail.append(net)
            driver, pin = self.drivers.get(net, (None, None))
            if driver is None:
                result = ("port", pin) if pin else ("undriven", net)
                break
            if self.cell(driver)["clock_gate"]:
                result = ("gate", driver)
                break
            upstream = self.pins(driver, "input")
            if len(upstream) != 1 or upstream[0][1] is None:
                result = ("logic", driver)
                break
            net = upstream[0][1]
        if result is None:
            result = self.sources[net]
        for one in trail:
            self.sources[one] = result
        return result


# UNITS
def assign_units(design):
    """Each instance's unit row, and whether its name says so ('named') or its loads do ('attributed')."""
    unit, origin = {}, {}
    for name in design.power:
        origin[name] = "named"
        if name in design.physical:
            unit[name] = PHYSICAL
            continue
        if not name.startswith("clkbuf_"):
            for pattern, row in UNITS:
                if match := pattern.match(name):
                    unit[name] = row.format(*match.groups())
                    break
        if name in unit:
            continue
        if not (flow_name(name) or SYNTH_NAME.match(name)):
            fail(f"{name} ({design.power[name][1]}) fits no unit and no name that the flow or synthesis gives")
        if design.group(name) == "clock":
            unit[name] = CLOCK_TREE
        else:
            unit[name] = None
            origin[name] = "attributed"

    # Unnamed data cells take the unit of the cells that their outputs drive. This goes in waves from the named
    # cells, so a chain of unnamed cells takes the unit of the register or macro at its end.
    waiting = [name for name in design.power if unit[name] is None]
    while waiting:
        decided = {}
        for name in waiting:
            votes = collections.Counter()
            order = {}
            for _, net in design.pins(name, "output"):
                for load, _ in design.loads.get(net, []):
                    target = unit.get(load) if load else None
                    if target and target not in (PHYSICAL, CLOCK_TREE):
                        votes[target] += 1
                        order.setdefault(target, len(order))
            if votes:
                best = max(votes.values())
                decided[name] = min((target for target, count in votes.items() if count == best), key=order.get)
        if not decided:
            break
        unit.update(decided)
        waiting = [name for name in waiting if name not in decided]
    for name in waiting:
        unit[name] = UNATTRIBUTED

    lanes = sorted({int(match[1]) for match in (UNITS[0][0].match(name) for name in design.power) if match})
    rows = [f"lane {lane}" for lane in lanes] + [row for _, row in UNITS[1:]] + [CLOCK_TREE, UNATTRIBUTED, PHYSICAL]
    return unit, origin, rows


def flow_name(name):
    return bool(LEAF_TREE_NAME.match(name) or REPAIR_NAME.match(name)
                or any(pattern.match(name) for pattern, _ in GATE_TREE))


def clock_tree(names):
    return "gates" if any(GATE_TREE_ENTRY.match(name) for name in names) else "leaf"


def clock_kind(name, clock_gate, gated, tree):
    """The clock-network row of a clock cell, from its name, whether it is a clock gate and whether a clock gate lies
    above it."""
    if clock_gate:
        return "clock gates"
    if tree == "gates":
        for pattern, kind in GATE_TREE:
            if pattern.match(name):
                return kind
        if REPAIR_NAME.match(name):
            return "repair buffers on clock nets"
    else:
        if name.startswith("branch_delay_"):
            return "delay buffers (branch_delay)"
        if name.startswith("register_split_"):
            return "register buffers (register_split)"
        if name.startswith("clkload"):
            return "dummy loads (clkload)"
        if gated:
            return "gated subtrees"
        if name.startswith(("clkbuf_", "clock_entry")):
            return "trunk and distribution"
        if REPAIR_NAME.match(name):
            return "repair buffers on clock nets"
    if SYNTH_NAME.match(name) or any(pattern.match(name) for pattern, _ in UNITS):
        return "other cells with a clock output"
    fail(f"clock cell {name} fits no kind of the {tree} tree")


# TABLES
def table(header, rows):
    cells = [[str(item) for item in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(item.ljust(width) for item, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(item.rjust(width) if column else item.ljust(width)
                               for column, (item, width) in enumerate(zip(row, widths))).rstrip())
    return lines + [rule, ""]


def section(title):
    return [title, "=" * len(title), ""]


def paragraph(text):
    return [text, ""]


def milliwatts(watts, digits=2):
    if watts is None:
        return "n/a"
    text = f"{watts * 1e3:.{digits}f}"
    return text.lstrip("-") if float(text) == 0 else text


def percent(share):
    return "n/a" if share is None else f"{100 * share:.1f}"


def duty_text(duty):
    if duty is None:
        return "n/a"
    return "<0.001" if 0 < duty < 0.0005 else f"{duty:.3f}"


def group_table(design, fixed_w, figures, sources):
    totals = {group: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    for name, cell, internal, switching, leakage, total in design.rows:
        entry = totals[design.group(name)]
        fixed = fixed_w.get(name, 0.0)
        for index, value in enumerate((1, internal, switching, leakage, fixed, total + fixed)):
            entry[index] += value
    rows, whole = [], [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for group, entry in totals.items():
        reported = figures[f"{group}_power_mw"]
        if abs(entry[5] * 1e3 - reported) > 1e-3:
            fail(f"the {group} group sums to {entry[5] * 1e3:.4f} mW and the sign-off reports {reported:.4f} mW")
        if entry[0]:
            whole = [a + b for a, b in zip(whole, entry)]
            rows.append([group, entry[0], *(milliwatts(value) for value in entry[1:]), f"{reported:.2f}"])
    for key, value in (("power_mw", whole[5]), ("leakage_power_mw", whole[3])):
        if abs(value * 1e3 - figures[key]) > 1e-3:
            fail(f"the groups give {value * 1e3:.4f} mW of {key} and the sign-off reports {figures[key]:.4f} mW")
    rows.append(["total", whole[0], *(milliwatts(value) for value in whole[1:]), f"{figures['power_mw']:.2f}"])
    fixed = ", ".join(f"{value:g} mW for each {cell}" for cell, value in sorted(sources["fixed_mw"].items()))
    return (section("Power by group")
            + table(["group", "instances", "internal mW", "switching mW", "leakage mW", "fixed mW", "total mW",
                     "sign-off mW"], rows)
            + paragraph(f"The groups are the timer's ({sources['groups']}): an instance with a clock on an output is "
                        f"a clock cell, another register is sequential, and the SRAMs form the macro group. Leakage is "
                        f"part of each group's total, not a group of its own. The fixed column is power.macro_mw of "
                        f"{sources['limits']} ({fixed}). It is added to each SRAM instance, as the sign-off does, "
                        f"because instances.tsv holds the Liberty power alone. The macro group is an estimate from "
                        f"the typical-only SRAM model. The last column is the sign-off's own figure (report.json), "
                        f"and the script stops if any group differs from it by more than 1 uW."))


def unit_table(design, unit, origin, unit_rows, fixed_w):
    totals = {row: [0, 0, 0.0, 0.0, 0.0] for row in unit_rows}
    for name, cell, internal, switching, leakage, total in design.rows:
        entry = totals[unit[name]]
        entry[0 if origin[name] == "named" else 1] += 1
        if name in fixed_w:
            entry[4] += total + fixed_w[name]
        else:
            entry[2] += total
            if origin[name] == "attributed":
                entry[3] += total
    rows, whole = [], [0, 0, 0.0, 0.0, 0.0]
    for row, entry in totals.items():
        whole = [a + b for a, b in zip(whole, entry)]
        rows.append([row, entry[0], entry[1], milliwatts(entry[2]), milliwatts(entry[3]),
                     milliwatts(entry[4]) if entry[4] else "", milliwatts(entry[2] + entry[4])])
    rows.append(["total", whole[0], whole[1], milliwatts(whole[2]), milliwatts(whole[3]), milliwatts(whole[4]),
                 milliwatts(whole[2] + whole[4])])
    out = (section("Power by unit")
           + table(["unit", "named cells", "attributed cells", "cells mW", "attributed mW", "SRAM mW", "total mW"],
                   rows)
           + paragraph("A named cell carries its unit in its name. The synthesized cells without a hierarchical "
                       "name and the data cells that the flow inserted are attributed to the unit of the cells that "
                       "their output drives (the most loads, or the first load on a tie), working back from the "
                       "named cells, so a crossbar lands in the unit at its outputs. The flow's cells in the clock "
                       "network are not attributed and are split in the next table. The clock gates are named cells "
                       "of their units. The SRAM column holds each macro's Liberty and fixed power (an estimate)."))
    left = collections.defaultdict(lambda: [0, 0.0, None])
    for name in design.power:
        if unit[name] == UNATTRIBUTED:
            kind = re.sub(r"\d+$", "", name) if flow_name(name) else "synthesized"
            entry = left[kind]
            entry[0] += 1
            entry[1] += design.power[name][5]
            entry[2] = entry[2] or name
    if left:
        out += paragraph("These cells lead only to ports, clock cells or nothing, directly or through one another, "
                         "and stay unattributed:")
        out += table(["kind", "cells", "mW", "example"],
                     [[kind, count, milliwatts(watts, 3), example]
                      for kind, (count, watts, example) in sorted(left.items(), key=lambda item: -item[1][1])])
    return out


def clock_table(design, activity, registers):
    clock_cells = [name for name in design.power if design.group(name) == "clock"]
    tree = clock_tree(clock_cells)
    kinds = {kind: [0, 0, 0.0, 0.0, collections.Counter()]
             for kind in (GATE_TREE_KINDS if tree == "gates" else LEAF_TREE_KINDS)}
    for name in clock_cells:
        gated = any(net is not None and design.clock_source(net)[0] == "gate" for _, net in design.pins(name, "input"))
        kind = clock_kind(name, design.cell(name)["clock_gate"], gated, tree)
        entry = kinds[kind]
        entry[0] += 1
        entry[1] += gated
        entry[2] += design.cell(name)["area"]
        entry[3] += design.power[name][5]
        entry[4][design.power[name][1].replace("sky130_fd_sc_hd__", "")] += 1
    rows = []
    for kind, (count, gated, area, watts, cells) in kinds.items():
        if count:
            rows.append([kind, count, gated, f"{area:.0f}", milliwatts(watts),
                         ", ".join(f"{cell} {number}" for cell, number in cells.most_common(3))])
    rows.append(["clock group", len(clock_cells), sum(entry[1] for entry in kinds.values()),
                 f"{sum(entry[2] for entry in kinds.values()):.0f}",
                 milliwatts(sum(entry[3] for entry in kinds.values())), ""])

    # Every register's clock pin at a few slews. The flops' tables move by about 1% over the range.
    by_slew = {slew: 0.0 for slew in SLEW_RANGE_NS}
    unannotated = []
    for name, pin in registers.items():
        rate = activity.get(f"{name}.{pin}", (None, None))[0]
        if rate is None:
            unannotated.append(f"{name}.{pin}")
            continue
        for slew in SLEW_RANGE_NS:
            by_slew[slew] += rate / 2 * edge_energy(design.cell(name), pin, slew) * 1e-12
    if unannotated:
        estimate, spread = None, f"no activity for {len(unannotated)} pins, e.g. {unannotated[0]}"
    else:
        estimate = by_slew[SLEW_NS]
        spread = f"{min(by_slew.values()) * 1e3:.2f} to {max(by_slew.values()) * 1e3:.2f} mW"
    rows.append(["register clock pins (estimate)", len(registers), "", "", milliwatts(estimate), spread])
    if tree == "gates":
        placing = ("A clock gate is placed by its cell and every other clock cell by the name that the tree's hooks "
                   "give it: the entry, trunk and hub of each clock, the branches from the trunk, the distribution "
                   "nodes, the clkbuf_2 delay chains, the buffers that stand for a gate over ungated registers and the "
                   "leaf buffers. Buffers that the repair stages put on a clock net (clock_pin_slew, wire, rebuffer "
                   "and the like) form a row of their own.")
    else:
        placing = ("A cell is placed by its name first (clock gate, branch_delay, register_split, clkload) and then "
                   "by its position: a clock cell whose input comes from a clock gate through buffers is in a gated "
                   "subtree, and the builder's other buffers form the trunk and distribution.")
    return (section("Clock network")
            + table(["kind", "cells", "below a gate", "area um2", "mW", "main cells"], rows)
            + paragraph(placing + " The second column counts the cells of each kind that sit below a gate.")
            + paragraph(f"The register clock pins are not separable in instances.tsv, so their figure is an "
                        f"estimate, and it is part of the sequential group, not of the clock group. For each register "
                        f"it is the Liberty internal power of the clock pin (one rise and one fall at {SLEW_NS} ns "
                        f"slew, which is what an edge costs when D and Q do not toggle) times half the pin's "
                        f"transition rate in activity.tcl. The last column gives the range over 0.01 to 0.15 ns "
                        f"slew."))


def gating_tables(design, activity, unit, unit_rows, registers):
    per_unit = {row: [0, 0, 0, 0.0] for row in unit_rows}
    gate_registers = collections.Counter()
    logic_ends = []
    for name, pin in registers.items():
        source = design.clock_source(design.net(name, pin))
        entry = per_unit[unit[name]]
        if source[0] == "gate":
            gate_registers[COPY.sub("", source[1])] += 1
            entry[0] += 1
        elif source[0] == "port":
            entry[1] += 1
            rate = activity.get(f"{name}.{pin}", (None, None))[0]
            if rate is None or entry[3] is None:
                entry[3] = None
            else:
                entry[3] += rate / 2 * edge_energy(design.cell(name), pin, SLEW_NS) * 1e-12
        else:
            entry[2] += 1
            logic_ends.append(f"{name} ({source[0]} {source[1]})")
    rows = []
    for row, (gated, free, other, watts) in per_unit.items():
        if gated + free + other:
            rows.append([row, gated + free + other, gated, free, other, percent(gated / (gated + free + other)),
                         milliwatts(watts)])
    sums = [sum(entry[index] for entry in per_unit.values()) for index in range(3)]
    free_watts = None if any(entry[3] is None for entry in per_unit.values()) else sum(
        entry[3] for entry in per_unit.values())
    rows.append(["total", sum(sums), *sums, percent(sums[0] / sum(sums)), milliwatts(free_watts)])
    out = (section("Registers and clock gates")
           + table(["unit", "registers", "behind a gate", "free clock", "other", "gated %",
                    "free clock pins mW (estimate)"], rows)
           + paragraph(f"A register is behind a gate when only buffers lie between its clock pin and a clock gate's "
                       f"output, and on the free clock when they lead to a clock port. The last column is the "
                       f"clock-pin estimate of the registers on the free clock at {SLEW_NS} ns slew."))
    if logic_ends:
        out += paragraph("The clock trace of these registers ends at a logic cell:")
        out += [f"* {item}" for item in logic_ends] + [""]

    copies = collections.defaultdict(list)
    for name in design.power:
        if design.power[name][1] in design.library and design.cell(name)["clock_gate"]:
            copies[COPY.sub("", name)].append(name)
    gate_rows, open_rows, silent = [], [], []
    for gate in sorted(copies, key=lambda gate: (unit_rows.index(unit[gate]), gate)):
        duties = [activity.get(f"{name}.GATE", (None, None))[1] for name in copies[gate]]
        known = [duty for duty in duties if duty is not None]
        duty = known[0] if known and len(known) == len(duties) else None
        if duty is None:
            silent.append(gate)
        text = duty_text(duty)
        if duty is not None and max(known) - min(known) > 1e-3:
            text += f" ({min(known):.3f} to {max(known):.3f})"
        label = gate.removesuffix(".u_gate")
        gate_rows.append([label, len(copies[gate]), gate_registers.get(gate, 0), text])
        if duty is not None and duty > OPEN_DUTY:
            open_rows.append([label, duty_text(duty), gate_registers.get(gate, 0)])
    out += paragraph("Each clock gate with its copies (``*_copyN``), the registers below them, and the enable duty "
                     "(the duty of the GATE pin in activity.tcl):")
    out += table(["clock gate", "copies", "registers", "enable duty"], gate_rows)
    if silent:
        out += paragraph(f"No GATE activity for {', '.join(silent)}.")
    out += paragraph(f"Gates whose enable is open more than {OPEN_DUTY:.0%} of the run:")
    out += table(["clock gate", "enable duty", "registers"],
                 sorted(open_rows, key=lambda row: row[1], reverse=True) or [["none", "", ""]])
    return out


def sram_table(design, activity, macros):
    clock_rate = activity["clk"][0]
    rows, sums = [], [0.0, 0.0, 0.0, 0.0]
    for name, cell, internal, switching, leakage, total in design.rows:
        if design.group(name) != "macro":
            continue
        macro = design.library[cell]
        shares, now, gated = [], 0.0, 0.0
        for clock_pin, select in (("clk0", "csb0"), ("clk1", "csb1")):
            if clock_pin not in macro["energy"]:
                fail(f"{macro['path']}: {cell} has no clock pin {clock_pin}")
            energies = {value for _, rise, fall in macro["energy"][clock_pin] for _, value in rise + fall}
            if len(energies) != 1:
                fail(f"{macro['path']}: the internal power of {clock_pin} depends on its condition or slew")
            energy = energies.pop()
            for key in (f"{name}.{clock_pin}", f"{name}.{select}"):
                if key not in activity:
                    fail(f"activity.tcl has no entry for {key}")
            share = 1 - activity[f"{name}.{select}"][1]
            shares.append(share)
            now += activity[f"{name}.{clock_pin}"][0] * energy * 1e-12
            gated += share * clock_rate * energy * 1e-12
        for index, value in enumerate((total, internal, now, gated)):
            sums[index] += value
        rows.append([name, cell.removeprefix("sky130_sram_"), percent(shares[0]), percent(shares[1]),
                     milliwatts(total), milliwatts(internal), milliwatts(now), milliwatts(gated),
                     milliwatts(now - gated)])
    rows.append(["total", "", "", "", *(milliwatts(value) for value in sums), milliwatts(sums[2] - sums[3])])
    energies = "; ".join(f"{cell} {macro['energy']['clk0'][0][1][0][1]:g} pJ" for cell, macro in sorted(macros.items()))
    return (section("SRAM ports (estimates)")
            + table(["macro", "cell", "port 0 selected %", "port 1 selected %", "Liberty mW", "internal mW",
                     "clock pins mW", "clock pins if gated mW", "saving mW"], rows)
            + paragraph(f"Every figure of this table is an estimate from the typical-only SRAM Liberty. A port is "
                        f"selected in a cycle when its csb is low, so its share of the run is 1 minus the duty of "
                        f"csb. The Liberty gives each clock pin one energy per edge, whatever csb and web are "
                        f"({energies}), so a clock pin costs as much in an idle cycle as in an access. The gated "
                        f"column lets each port's clock toggle only in its selected cycles. The fixed "
                        f"power.macro_mw is not part of this table."))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", default="build/signoff/hsc")
    parser.add_argument("--netlist", help="the run's layout/final.v by default")
    parser.add_argument("--def", dest="def_file", help="the run's layout/final.def by default")
    parser.add_argument("--limits", default="signoff/hsc.limits.toml")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref",
                                                           "sky130_fd_sc_hd", "lib",
                                                           "sky130_fd_sc_hd__tt_025C_1v80.lib"))
    parser.add_argument("--out")
    parser.add_argument("--assignments", help="also write each instance's unit and group to this TSV")
    args = parser.parse_args()

    # INPUTS
    if not os.path.isdir(args.run):
        fail(f"{args.run} is missing")
    folder = os.path.join(args.run, "power")
    macro_libraries = sorted(os.path.join(folder, name) for name in os.listdir(folder)
                             if re.match(r"macro\d+\.lib$", name)) if os.path.isdir(folder) else []
    if not macro_libraries:
        fail(f"{folder}/macro*.lib is missing")
    rows = read_instances(os.path.join(folder, "instances.tsv"))
    components = read_components(args.def_file or os.path.join(args.run, "layout", "final.def"))
    if absent := [name for name, cell, *_ in rows if components.get(name) != cell]:
        fail(f"{len(absent)} rows of instances.tsv are not components of the layout, e.g. {absent[0]}")
    if len(components) != len(rows):
        fail(f"instances.tsv has {len(rows)} rows and the layout {len(components)} components")
    activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    groups_path = os.path.join(folder, "clocks.log")
    timer_groups = read_timer_groups(groups_path)
    figures = read_figures(os.path.join(args.run, "report.json"),
                           [f"{group}_power_mw" for group in GROUPS] + ["power_mw", "leakage_power_mw"])
    with open(need(args.limits), "rb") as limits:
        try:
            fixed_mw = tomllib.load(limits).get("power", {}).get("macro_mw", {})
        except tomllib.TOMLDecodeError as error:
            fail(f"{args.limits}: {error}")
    instances, ports = read_netlist(args.netlist or os.path.join(args.run, "layout", "final.v"))

    masters = {row[1] for row in rows} | {cell for cell, _ in instances.values()}
    library = read_liberty(args.liberty, masters)
    macros = {}
    for path in macro_libraries:
        for name, cell in read_liberty(path, masters).items():
            cell.update(macro=True, path=path)
            macros[name] = cell
    library.update(macros)
    design = Design(rows, instances, ports, library, timer_groups)

    fixed_w = {}
    for name, cell, *_ in rows:
        if design.group(name) == "macro":
            if cell not in fixed_mw:
                fail(f"{args.limits}: power.macro_mw has no entry for {cell}")
            fixed_w[name] = float(fixed_mw[cell]) / 1e3

    unit, origin, unit_rows = assign_units(design)
    registers = {}
    for name in design.power:
        if design.group(name) == "sequential":
            clock_pins = design.cell(name)["clock_pins"]
            if len(clock_pins) != 1:
                fail(f"{name} ({design.power[name][1]}) has {len(clock_pins)} clock pins in its Liberty")
            registers[name] = clock_pins[0]

    # REPORT
    out = group_table(design, fixed_w, figures, {"groups": groups_path, "limits": args.limits, "fixed_mw": fixed_mw})
    out += unit_table(design, unit, origin, unit_rows, fixed_w)
    out += clock_table(design, activity, registers)
    out += gating_tables(design, activity, unit, unit_rows, registers)
    out += sram_table(design, activity, macros)
    text = "\n".join(out).rstrip() + "\n"
    if args.assignments:
        with open(args.assignments, "w") as listing:
            listing.write("instance\tcell\tunit\thow\tgroup\ttotal_w\n")
            for name, cell, *values in rows:
                listing.write(f"{name}\t{cell}\t{unit[name]}\t{origin[name]}\t{design.group(name)}\t{values[3]}\n")
    if args.out:
        with open(args.out, "w") as output:
            output.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
