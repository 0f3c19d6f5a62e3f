import argparse
import os
import re
import subprocess
import sys
import tomllib

import klayout.db as kdb
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_cells import MACROS, verilog_masters  # noqa: E402

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]
BLOCKED_LAYERS = ["li1", "met1", "met2", "met3", "met4"]
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"
CLOCK_PORTS = ["clk", "pclk"]
TOP = "hsc"

# Warnings that an OpenROAD session may give. The tap cell and, in a routed database, the filler cells have a
# LEF and no Liberty cell (the power netlist keeps every physical cell with its supplies), and the technology
# LEF has no OVERLAP layer.
ALLOWED_WARNINGS = {
    "netlist_pg": [r"ORD-2011\] LEF master sky130_fd_sc_hd__(tapvpwrvgnd_1|fill_[1248]) has no liberty cell"],
    "block": [r"ODB-0176\] error: undefined layer \(OVERLAP\) referenced"],
}

SDC_COMMANDS = {"current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
                "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_clock_groups",
                "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
                "set_multicycle_path", "set_load", "set_driving_cell", "set_input_transition", "set_case_analysis",
                "set_timing_derate", "set_max_transition", "set_max_capacitance", "set_max_fanout",
                "set_disable_timing"}
SDC_QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "all_inputs",
               "all_outputs", "all_clocks", "current_design", "list"}

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def missing(name, paths):
    absent = [path for path in paths if not os.path.isfile(path)]
    if absent:
        report(name, False, f"missing {' '.join(absent)}")
    return bool(absent)


def read(path):
    with open(path) as handle:
        return handle.read()


def um(value, scale):
    return round(value / scale, 3)


def rect_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# DATABASE
class Design:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise RuntimeError(f"{path} is missing")
        database = odb.dbDatabase.create()
        if odb.read_db(database, path) is None:
            raise RuntimeError(f"cannot read {path}")
        block = database.getChip().getBlock()
        scale = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        self.width, self.height = um(die.xMax(), scale), um(die.yMax(), scale)
        if die.xMin() != 0 or die.yMin() != 0:
            raise RuntimeError("the die does not start at the origin")

        # The notch is the corner box that the obstructions of every routing layer share.
        routing = {layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"}
        corners = {}
        for obstruction in block.getObstructions():
            box = obstruction.getBBox()
            if box.xMax() == die.xMax() and box.yMax() == die.yMax():
                corners.setdefault((box.xMin(), box.yMin()), set()).add(box.getTechLayer().getName())
        shared = [corner for corner, layers in corners.items() if layers == routing]
        if len(shared) != 1:
            raise RuntimeError("no notch obstruction shared by every routing layer in the database")
        self.notch = (um(shared[0][0], scale), um(shared[0][1], scale))

        self.pins, self.directions, self.supplies = {}, {}, {}
        for bterm in block.getBTerms():
            shapes = set()
            for pin in bterm.getBPins():
                shapes |= {(box.getTechLayer().getName(), tuple(um(value, scale) for value in
                            (box.xMin(), box.yMin(), box.xMax(), box.yMax()))) for box in pin.getBoxes()}
            net = bterm.getNet()
            if net is not None and net.getSigType() in ("POWER", "GROUND"):
                self.supplies[bterm.getName()] = (net.getSigType(), shapes)
            else:
                self.pins[bterm.getName()] = shapes
                self.directions[bterm.getName()] = bterm.getIoType()

        self.macros = {}
        self.instances = self.logical = 0
        for inst in block.getInsts():
            master = inst.getMaster()
            self.instances += 1
            if master.isBlock():
                self.macros[master.getName()] = self.macros.get(master.getName(), 0) + 1
            if any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms()):
                self.logical += 1
        self.routed_nets = sum(1 for net in block.getNets()
                               if net.getWire() is not None and net.getSigType() not in ("POWER", "GROUND"))

    def outline(self):
        x, y = self.notch
        return [(0, 0), (self.width, 0), (self.width, y), (x, y), (x, self.height), (0, self.height)]

    def edge(self, box):
        x, y = self.notch
        if box[0] == 0:
            return "west"
        if box[1] == 0:
            return "south"
        if box[2] == self.width and box[3] <= y:
            return "east"
        if box[3] == self.height and box[2] <= x:
            return "north"
        if box[3] == y and box[0] >= x:
            return "notch_south"
        if box[2] == x and box[1] >= y:
            return "notch_west"
        return "inside"


# LAYOUT
def check_gds(design, views):
    path = os.path.join(views, "gds", f"{TOP}.gds")
    if missing("gds", [path]):
        return
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    wrong = [] if tops == [TOP] else [f"top cells {tops}"]
    if not wrong:
        top = layout.top_cell()
        for name, count in sorted(design.macros.items()):
            cell = layout.cell(name)
            if cell is None or cell.bbox().empty():
                wrong.append(f"{name} has no layout")
                continue
            placed = sum(1 for inst in top.each_inst() if inst.cell.name == name)
            if placed != count:
                wrong.append(f"{placed} {name} placed, {count} in the database")
        box = top.dbbox()
        if box.left < 0 or box.bottom < 0 or box.right > design.width or box.top > design.height:
            wrong.append(f"layout extends to {box} outside the die")
    report("gds", not wrong, "; ".join(wrong) if wrong else
           f"top {TOP}, " + ", ".join(f"{count} x {name}" for name, count in sorted(design.macros.items())))


# ABSTRACT
def parse_lef(text):
    macro = re.search(rf"^MACRO {TOP}\n(.*?)^END {TOP}\n", text, re.M | re.S)
    if not macro:
        raise RuntimeError(f"no MACRO {TOP}")
    body = macro.group(1)
    lef = {"size": None, "class": None, "origin": None, "pins": {}, "obs": {}}
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    lef["size"] = (float(size.group(1)), float(size.group(2))) if size else None
    kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
    lef["class"] = kind.group(1) if kind else None
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    lef["origin"] = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        lef["pins"][name] = {"direction": direction.group(1) if direction else None,
                             "use": use.group(1) if use else "SIGNAL", "shapes": shapes(pin)}
    obstructions = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    if obstructions:
        layer = None
        for line in obstructions.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] in (["RECT"], ["POLYGON"]):
                lef["obs"].setdefault(layer, []).append((words[0], [float(value) for value in words[1:]]))
    return lef


def shapes(text):
    found, layer = set(), None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.add((layer, tuple(round(float(value), 3) for value in words[1:5])))
    return found


def check_lef(design, views):
    path = os.path.join(views, "lef", f"{TOP}.lef")
    if missing("lef_size", [path]):
        for name in ("lef_shape", "lef_pins", "lef_supply"):
            report(name, False, "no abstract")
        return None
    lef = parse_lef(read(path))

    size_ok = lef["size"] == (design.width, design.height) and lef["class"] == "BLOCK" and lef["origin"] == (0, 0)
    report("lef_size", size_ok, f"SIZE {lef['size']}, CLASS {lef['class']}, ORIGIN {lef['origin']}; database die "
           f"{design.width} x {design.height} um")

    # SHAPE
    outline = design.outline()
    notch = (*design.notch, design.width, design.height)
    l_area = design.width * design.height - rect_area(notch)
    wrong = []
    polygons = lef["obs"].get("OVERLAP", [])
    if len(polygons) != 1 or polygons[0][0] != "POLYGON":
        wrong.append(f"{len(polygons)} OVERLAP shapes, expected one polygon")
    else:
        values = polygons[0][1]
        points = [(round(values[index], 3), round(values[index + 1], 3)) for index in range(0, len(values), 2)]
        start = points.index(outline[0]) if outline[0] in points else 0
        if points[start:] + points[:start] not in (outline, [outline[0]] + outline[:0:-1]):
            wrong.append(f"OVERLAP polygon {points} is not the L {outline}")
    for layer in BLOCKED_LAYERS:
        boxes = [tuple(values) for kind, values in lef["obs"].get(layer, []) if kind == "RECT"]
        inside = all(box[0] >= 0 and box[1] >= 0 and box[2] <= design.width and box[3] <= design.height
                     and not overlap(box, notch) for box in boxes)
        if not boxes or not inside or abs(union_area(boxes) - l_area) > 1e-3:
            wrong.append(f"{layer} obstructions do not cover exactly the L")
    for layer, items in lef["obs"].items():
        if layer not in BLOCKED_LAYERS + ["OVERLAP"] and items:
            wrong.append(f"obstruction on {layer}")
    report("lef_shape", not wrong, "; ".join(wrong) if wrong else
           f"L of {l_area / 1e6:.4f} mm2, notch from ({design.notch[0]}, {design.notch[1]}), "
           f"{' '.join(BLOCKED_LAYERS)} blocked over the L only")

    # SIGNAL PINS
    wrong, edges = [], {}
    for name, expected in sorted(design.pins.items()):
        pin = lef["pins"].get(name)
        if pin is None:
            wrong.append(f"{name} not in the abstract")
            continue
        if pin["direction"] != design.directions[name]:
            wrong.append(f"{name} {pin['direction']}, database {design.directions[name]}")
        if pin["use"] != ("CLOCK" if name in CLOCK_PORTS else "SIGNAL"):
            wrong.append(f"{name} USE {pin['use']}")
        if pin["shapes"] != expected:
            wrong.append(f"{name} shapes {sorted(pin['shapes'])[:2]}, database {sorted(expected)[:2]}")
            continue
        if len(expected) != 1 or next(iter(expected))[0] not in SIGNAL_LAYERS:
            wrong.append(f"{name} on {sorted(layer for layer, _ in expected)}")
            continue
        layer, box = next(iter(expected))
        side = design.edge(box)
        if side == "inside":
            wrong.append(f"{name} on {layer} at {box} is on no edge of the L")
        edges[f"{side} {layer}"] = edges.get(f"{side} {layer}", 0) + 1
    extra = sorted(set(lef["pins"]) - set(design.pins) - set(design.supplies))
    if extra:
        wrong.append(f"{len(extra)} pins not in the database ({extra[0]} ...)")
    report("lef_pins", not wrong, f"{len(wrong)} wrong: " + "; ".join(wrong[:5]) if wrong else
           f"{len(design.pins)} pins as in the database: " + ", ".join(f"{key} {count}" for key, count in sorted(edges.items())))

    # SUPPLY PINS
    wrong = []
    for name, (kind, expected) in sorted(design.supplies.items()):
        pin = lef["pins"].get(name)
        if pin is None:
            wrong.append(f"{name} not in the abstract")
            continue
        if pin["use"] != ("POWER" if kind == "POWER" else "GROUND") or pin["direction"] != "INOUT":
            wrong.append(f"{name} USE {pin['use']} DIRECTION {pin['direction']}")
        if {layer for layer, _ in pin["shapes"]} != {SUPPLY_LAYER} or pin["shapes"] != expected:
            wrong.append(f"{name} has {len(pin['shapes'])} shapes, the database {len(expected)} on {SUPPLY_LAYER}")
    report("lef_supply", bool(design.supplies) and not wrong, "; ".join(wrong) if wrong else
           ", ".join(f"{name} {len(shapes)} straps on {SUPPLY_LAYER}" for name, (_, shapes) in sorted(design.supplies.items())))
    return lef


# TIMING MODELS
def groups(text, keyword):
    """The name and body of every 'keyword("name") { ... }' group."""
    found = []
    for match in re.finditer(rf'(?<![\w_]){keyword}\s*\(\s*"?([^")]+)"?\s*\)\s*\{{', text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        found.append((match.group(1), text[match.end():index - 1]))
    return found


def exempt_ports(root, views):
    """Constant and unread ports of the sign-off configuration, and the ports held by the mode's case analysis."""
    configuration = tomllib.loads(read(os.path.join(root, "signoff", "hsc.toml")))
    names = [name for entry in configuration.get("allow", [])
             if entry.get("what") in ("constant_output", "unread_input") for name in entry.get("names", [])]
    sdc = os.path.join(views, "sdc", "hsc_func.sdc")
    held = re.findall(r"^set_case_analysis \S+ \[get_ports \{?([^\]\}]+)\}?\]", read(sdc), re.M) if os.path.isfile(sdc) else []
    return names + held


def check_liberty(design, views, corner, exempt):
    name = f"liberty_{corner}"
    path = os.path.join(views, "lib", f"{TOP}_{corner}.lib")
    if missing(name, [path]):
        return
    text = read(path)
    cells = groups(text, "cell")
    if [cell for cell, _ in cells] != [TOP]:
        report(name, False, f"cells {[cell for cell, _ in cells]}, expected {TOP}")
        return
    body = cells[0][1]
    pins = dict(groups(body, "pin"))
    supplies = {pin for pin, _ in groups(body, "pg_pin")}
    related = set(re.findall(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body))

    wrong, timed, excused = [], 0, 0
    if set(pins) != set(design.pins):
        wrong.append(f"pins differ from the database: {sorted(set(pins) ^ set(design.pins))[:4]}")
    if supplies != set(design.supplies):
        wrong.append(f"pg_pins {sorted(supplies)}, database {sorted(design.supplies)}")
    for port in sorted(set(pins) & set(design.pins)):
        direction = re.search(r"direction\s*:\s*(\w+)", pins[port])
        if direction is None or direction.group(1).upper() != design.directions[port]:
            wrong.append(f"{port} direction {direction.group(1) if direction else None}")
        if "timing" in pins[port] or (port in CLOCK_PORTS and port in related):
            timed += 1
        elif any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), port) for pattern in exempt):
            excused += 1
        else:
            wrong.append(f"{port} has no arc or constraint")
    report(name, not wrong, f"{len(wrong)} wrong: " + "; ".join(wrong[:5]) if wrong else
           f"{timed} ports with arcs or constraints, {excused} constant, unread or held by case analysis")


# PARASITICS
def check_spef(design, views, corner):
    name = f"spef_{corner}"
    path = os.path.join(views, "spef", f"{TOP}_{corner}.spef")
    if missing(name, [path]):
        return
    text = read(path)
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)$", text.split("*PORTS", 1)[0], re.M))
    section = re.search(r"^\*PORTS\n(.*?)^\s*$", text, re.M | re.S)
    ports = set()
    for line in (section.group(1).splitlines() if section else []):
        token = line.split()[0]
        ports.add(names.get(token, token).replace("\\", ""))
    nets = len(re.findall(r"^\*D_NET ", text, re.M))
    wrong = []
    if not re.search(rf'^\*DESIGN "{TOP}"', text, re.M):
        wrong.append(f"design is not {TOP}")
    # OpenRCX may leave the supply ports out, since it extracts signal nets only.
    if not set(design.pins) <= ports <= set(design.pins) | set(design.supplies):
        wrong.append(f"ports differ from the database: {sorted(ports ^ set(design.pins))[:4]}")
    if nets == 0:
        wrong.append("no net")
    report(name, not wrong, "; ".join(wrong) if wrong else
           f"{len(ports)} ports, {nets} nets ({design.routed_nets} routed signal nets in the database)")


# OPENROAD SESSIONS
def session(root, views, job):
    environment = dict(os.environ, CHECK_VIEWS=views, CHECK_JOB=job, CHECK_CORNERS=" ".join(CORNERS))
    result = subprocess.run(["openroad", "-threads", "1", "-no_splash", "-exit", "-no_init",
                             os.path.join(root, "flow", "check_handoff.tcl")],
                            capture_output=True, text=True, env=environment, timeout=1800)
    output = result.stdout + result.stderr
    allowed = ALLOWED_WARNINGS.get(job, [])
    problems = [line for line in output.splitlines() if re.search(r"\[(WARNING|ERROR)|^Error", line)
                and not any(re.search(pattern, line) for pattern in allowed)]
    if result.returncode != 0 and not problems:
        problems.append(f"openroad exit {result.returncode}: {output.strip()[-300:]}")
    return output, problems


def check_netlists(design, root, views, approved):
    paths = [os.path.join(views, "netlist", name) for name in (f"{TOP}.v", f"{TOP}_pg.v")]
    if missing("netlist_read", paths):
        report("netlist_cells", False, "no netlist")
        return
    wrong = []
    for job, expected in (("netlist", design.logical), ("netlist_pg", design.instances)):
        output, problems = session(root, views, job)
        wrong += [f"{job}: {line}" for line in problems[:3]]
        count = re.search(r"^INSTANCES (\d+)", output, re.M)
        ports = set(re.findall(r"^PORT (\S+)", output, re.M))
        if count is None or int(count.group(1)) != expected:
            wrong.append(f"{job}: {count.group(1) if count else 'no'} instances, database {expected}")
        if ports != set(design.pins) | (set(design.supplies) if job == "netlist_pg" else set()):
            wrong.append(f"{job}: ports differ from the database: {sorted(ports ^ set(design.pins))[:4]}")
    report("netlist_read", not wrong, "; ".join(wrong) if wrong else
           f"both netlists link with the cell and SRAM views, {design.logical} and {design.instances} instances "
           "as in the database")

    if missing("netlist_cells", [approved]):
        return
    allowed = {line.strip() for line in read(approved).splitlines() if line.strip()}
    bad = {}
    for path in paths:
        try:
            masters = verilog_masters(path)
        except SystemExit as error:
            report("netlist_cells", False, str(error))
            return
        for master, count in masters.items():
            if master not in allowed and master not in MACROS:
                bad[master] = bad.get(master, 0) + count
    report("netlist_cells", len(allowed) >= 100 and not bad,
           f"{sum(bad.values())} instances of {' '.join(sorted(bad))} outside the list" if bad
           else f"every cell of both netlists in the list of {len(allowed)}")


def check_block(root, views):
    paths = [os.path.join(views, "lef", f"{TOP}.lef")] + [os.path.join(views, "lib", f"{TOP}_{corner}.lib")
                                                           for corner in CORNERS]
    if missing("block_read", paths):
        return
    output, problems = session(root, views, "block")
    pins = re.findall(r"^LEF_PIN (\S+)", output, re.M)
    cells = re.findall(r"^LIB_CELL (\S+) 1$", output, re.M)
    if len(cells) != len(CORNERS):
        problems.append(f"hsc found in {len(cells)} of {len(CORNERS)} models")
    report("block_read", not problems and bool(pins), "; ".join(problems[:3]) if problems else
           f"abstract with {len(pins)} pins and {len(cells)} models read by OpenROAD")


# CONSTRAINTS
def check_sdc(root, views, mode):
    name = f"sdc_{mode}"
    path = os.path.join(views, "sdc", f"{TOP}_{mode}.sdc")
    if missing(name, [path]):
        return
    wrong = []
    text = re.sub(r"\\\n", " ", read(path))
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            wrong.append(f"command {command}")
        bare = re.sub(r"\{[^{}]*\}", "", line)
        queries = set(re.findall(r"\[\s*(\w+)", bare)) - SDC_QUERIES
        if "$" in bare or queries:
            wrong.append(f"substitution in '{line[:60]}'")
    if not wrong:
        output, problems = session(root, views, name)
        wrong += problems[:3]
        clocks = re.findall(r"^CLOCK (\S+)", output, re.M)
        if sorted(clocks) != sorted(CLOCK_PORTS):
            wrong.append(f"clocks {clocks}")
    report(name, not wrong, "; ".join(wrong[:4]) if wrong else
           "plain SDC commands and values only, read on the netlist without a warning")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="the database the views were built from")
    parser.add_argument("--views", required=True, help="the hand-off folder")
    parser.add_argument("--approved", required=True, help="approved_cells.txt from approved_cells.py")
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    views = os.path.abspath(args.views)
    if not os.path.isdir(views):
        raise RuntimeError(f"{args.views} is missing")

    design = Design(args.odb)
    check_gds(design, views)
    check_lef(design, views)
    exempt = exempt_ports(root, views)
    for corner in CORNERS:
        check_liberty(design, views, corner, exempt)
    check_block(root, views)
    check_netlists(design, root, views, args.approved)
    for corner in CORNERS:
        check_spef(design, views, corner)
    for mode in MODES:
        check_sdc(root, views, mode)

    print(f"check_handoff: {'FAIL' if failures else 'PASS'}" + (f" ({' '.join(failures)})" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"check_handoff: FAIL (could_not_run) {error}")
        sys.exit(1)
