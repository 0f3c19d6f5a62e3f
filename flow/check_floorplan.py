import argparse
import glob
import os
import re
import sys

import odb

# TARGETS
NOTCH_WIDTH = 0.40                 # north-east notch, share of the die width
NOTCH_HEIGHT = 0.45                # and of its height
UTILIZATION_TARGET = 46.0          # percent, cells, taps and macros over the L
HALO_UM = 10.0
ROW_UM = 2.72
MACRO_SPACING_UM = 60.0
CORRIDOR_UM = 560.0                # dl_* pins lie west of the first bank column
CHAINS = 8
CHAIN_SPREAD = 2                   # clk chains; a synchronizer's two stages stay together in one chain
APB_CHAIN = 7                      # the one chain of pclk flops
TOP_SIGNAL_LAYER = 4               # met4, by the number in the layer's name
SUPPLY_LAYER = "met5"

BANK = "sky130_sram_2kbyte_1rw1r_32x512_8"
SPECTRUM = "sky130_sram_1kbyte_1rw1r_32x256_8"
PASS_THROUGH = re.compile(r"sky130_fd_sc_hd__(clk)?buf_\d+$")
PLAIN_FLOP = re.compile(r"sky130_fd_sc_hd__e?df[a-z]+_\d+$")
SYNCHRONIZER = re.compile(r"u_(reset_)?sync")

failures = []


def report(name, passed, detail, binding=True):
    if not binding:
        print(f"{'PASS' if passed else 'NOTE'} {name}: {detail}")
        return
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


# DATABASE
def load(args):
    for path in [args.odb or args.def_file] + ([] if args.odb else args.lef):
        if not os.path.isfile(path):
            sys.exit(f"FAIL check_floorplan: could not run ({path} is missing)")
    db = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(db, args.odb)
    else:
        for lef in args.lef:
            odb.read_lef(db, lef)
        try:
            odb.read_def(db.getTech(), args.def_file)
        except TypeError:
            odb.read_def(db, args.def_file)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit("check_floorplan: no block in the database")
    return block


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd", "lef")
    macros = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), os.environ.get("PDK", "sky130A"),
                          "libs.ref", "sky130_sram_macros", "lef")
    return [os.path.join(platform, "sky130_fd_sc_hd.tlef"), os.path.join(platform, "sky130_fd_sc_hd_merged.lef"),
            os.path.join(macros, BANK + ".lef"), os.path.join(macros, SPECTRUM + ".lef")]


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def centre(inst):
    bbox = inst.getBBox()
    return (bbox.xMin() + bbox.xMax()) / 2, (bbox.yMin() + bbox.yMax()) / 2


def legalized(block, cells):
    """True when nearly every placed standard cell sits on a site of a row, as after legalization; a
    global placement has almost none there. A stray cell off the rows then still fails the keep-outs."""
    rows = {}
    for row in block.getRows():
        origin = row.getOrigin()
        rows.setdefault(origin[1], []).append((origin[0], row.getBBox().xMax(), row.getSite().getWidth()))
    placed = on_site = 0
    for inst in cells:
        if not inst.isPlaced():
            continue
        placed += 1
        x, y = inst.getLocation()
        if any(start <= x < end and (x - start) % step == 0 for start, end, step in rows.get(y, ())):
            on_site += 1
    return placed > 0 and on_site >= 0.9 * placed


def metal(layer_name):
    match = re.match(r"met(\d+)$", layer_name)
    return int(match.group(1)) if match else 0


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


# OUTLINE AND KEEP-OUTS
def check_outline(block, macros, cells):
    die = box(block.getDieArea())
    core = box(block.getCoreArea())
    scale = block.getDbUnitsPerMicron()
    notch = (die[0] + round((1 - NOTCH_WIDTH) * (die[2] - die[0])),
             die[1] + round((1 - NOTCH_HEIGHT) * (die[3] - die[1])), die[2], die[3])
    keepout = (notch[0] - (core[0] - die[0]), notch[1] - (core[1] - die[1]), die[2], die[3])
    cut = (max(core[0], keepout[0]), max(core[1], keepout[1]), min(core[2], keepout[2]), min(core[3], keepout[3]))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - max(0, cut[2] - cut[0]) * max(0, cut[3] - cut[1])

    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"INFO outline: die {um(block, die[2] - die[0]):.2f} x {um(block, die[3] - die[1]):.2f} um, notch from "
          f"({um(block, notch[0]):.2f}, {um(block, notch[1]):.2f}), L core {core_area / scale ** 2 / 1e6:.4f} mm2, "
          f"cells {cell_area / scale ** 2 / 1e6:.4f} mm2, macros {macro_area / scale ** 2 / 1e6:.4f} mm2")
    low, high = ARGS.band
    report("utilization", low <= utilization <= high,
           f"{utilization:.1f}% over the L core (target {UTILIZATION_TARGET:.0f}%, band {low:.0f} to {high:.0f}%)")

    rows = [row.getName() for row in block.getRows() if overlap(box(row.getBBox()), notch)]
    report("notch_rows", not rows, f"{len(rows)} rows reach into the notch" + (f" ({rows[0]} ...)" if rows else ""))

    # A legal placement is held to the cell outlines. Global placement has not put its port buffers, ties
    # and repair buffers in rows yet, so there an intruding cell (centre more than one row inside) is only
    # noted, and the blockages and rows above carry the check.
    legal = legalized(block, cells)
    slack = 0 if legal else ROW_UM * scale
    print(f"INFO keep-outs judged {'by cell outline (legal placement)' if legal else 'by cell centre and noted only (not legalized)'}")

    def intrudes(inst, zone):
        if legal:
            return overlap(box(inst.getBBox()), zone)
        x, y = centre(inst)
        return zone[0] + slack < x < zone[2] - slack and zone[1] + slack < y < zone[3] - slack

    inside = [inst.getName() for inst in list(cells) + list(macros) if inst.isPlaced() and intrudes(inst, notch)]
    report("notch_cells", not inside, f"{len(inside)} instances in the notch" + (f" ({inside[0]} ...)" if inside else ""),
           legal)

    hard = [b for b in block.getBlockages() if not b.isSoft() and covers(box(b.getBBox()), notch)]
    report("notch_placement_blockage", bool(hard), f"{len(hard)} hard placement blockage(s) cover the notch")

    blocked = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
               if covers(box(o.getBBox()), notch)}
    routing = [layer.getName() for layer in block.getTech().getLayers()
               if layer.getType() == "ROUTING" and layer.getRoutingLevel() >= 1]
    missing = [name for name in routing if name not in blocked]
    report("notch_routing_blockage", not missing,
           "every routing layer blocked over the notch" if not missing else f"not blocked on {' '.join(missing)}")

    halo = HALO_UM * scale
    near = []
    for macro in macros:
        mbox = box(macro.getBBox())
        zone = (mbox[0] - halo + 1, mbox[1] - halo + 1, mbox[2] + halo - 1, mbox[3] + halo - 1)
        near += [inst.getName() for inst in cells if inst.isPlaced() and intrudes(inst, zone)]
    report("halos", not near, f"{len(near)} cells inside a {HALO_UM:.0f} um macro halo"
           + (f" ({near[0]} ...)" if near else ""), legal)
    return die, notch


# MACROS
def macro_role(inst):
    name = inst.getName()
    master = inst.getMaster().getName()
    bank = re.search(r"u_bank_?\[?(\d+)", name)
    if master == BANK and bank:
        return f"R{bank.group(1)}"
    if master == BANK and "u_coef_mem" in name:
        return "C"
    if master == SPECTRUM and "u_spectrum_mem" in name:
        return "S"
    return None


def check_macros(block, macros, die, notch):
    scale = block.getDbUnitsPerMicron()
    roles = {}
    for inst in macros:
        role = macro_role(inst)
        if role is None or role in roles:
            report("macro_roles", False, f"{inst.getName()} ({inst.getMaster().getName()}) has no role or a repeated one")
            return
        roles[role] = inst
    expected = {f"R{n}" for n in range(8)} | {"S", "C"}
    report("macro_roles", set(roles) == expected, f"found {' '.join(sorted(roles))}")
    if set(roles) != expected:
        return

    arm_top = notch[1]
    wrong = []
    for role, inst in sorted(roles.items()):
        orient = inst.getOrient()
        y = (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2
        if role in ("R0", "R1", "R2", "R3"):
            want, where = "R0", y < arm_top / 2
        elif role.startswith("R"):
            want, where = "MX", arm_top / 2 < y < arm_top
        elif role == "S":
            want, where = "MX", y > arm_top
        else:
            want, where = "R0", y > arm_top
        if orient != want or not where:
            wrong.append(f"{role} {orient} at y {um(block, y):.1f} um")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            wrong.append(f"{role} is {inst.getPlacementStatus()}")
        mbox = box(inst.getBBox())
        grid = block.getTech().getManufacturingGrid() or 1
        if any(value % grid for value in mbox[:2]) or overlap(mbox, notch) or not covers(die, mbox):
            wrong.append(f"{role} off grid, outside the die or in the notch")
    order_bottom = [roles[f"R{n}"].getBBox().xMin() for n in range(4)]
    order_top = [roles[f"R{n}"].getBBox().xMin() for n in range(4, 8)]
    if order_bottom != sorted(order_bottom) or order_top != sorted(order_top):
        wrong.append("banks out of order from west to east")
    report("macro_orientation", not wrong, "; ".join(wrong) if wrong else
           "R0-R3 R0 in the bottom row, R4-R7 MX in the top row, S MX and C R0 in the west arm")

    closest = None
    insts = list(roles.items())
    for index, (role_a, a) in enumerate(insts):
        for role_b, b in insts[index + 1:]:
            ba, bb = box(a.getBBox()), box(b.getBBox())
            gap = max(bb[0] - ba[2], ba[0] - bb[2], bb[1] - ba[3], ba[1] - bb[3])
            if closest is None or gap < closest[0]:
                closest = (gap, role_a, role_b)
    report("macro_spacing", closest[0] >= MACRO_SPACING_UM * scale,
           f"closest pair {closest[1]}-{closest[2]} {um(block, closest[0]):.1f} um (at least {MACRO_SPACING_UM:.0f})")

    gaps = []
    soft = [box(b.getBBox()) for b in block.getBlockages() if b.isSoft()]
    for row in (range(0, 3), range(4, 7)):
        for n in row:
            left, right = box(roles[f"R{n}"].getBBox()), box(roles[f"R{n + 1}"].getBBox())
            gap = (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))
            if not any(covers(b, gap) for b in soft):
                gaps.append(f"R{n}-R{n + 1}")
    report("macro_gap_blockages", not gaps, "soft blockages cover every gap between banks" if not gaps
           else f"no soft blockage over {' '.join(gaps)}")


# PINS
def pin_group(name):
    if re.match(r"fetch_(rdata|rvalid|rready)", name):
        return "notch_south"
    if name.startswith("fetch_req_"):
        return "notch_west"
    if name.startswith("dl_"):
        return "south"
    if re.match(r"(clk|rst_n|pclk|presetn|apb_|scan_|test_mode)", name):
        return "west"
    return None


def check_pins(block, die, notch):
    scale = block.getDbUnitsPerMicron()
    corridor = die[0] + CORRIDOR_UM * scale
    tolerance = scale // 100
    wrong = []
    counts = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is not None and net.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        group = pin_group(name)
        counts[group] = counts.get(group, 0) + 1
        pins = bterm.getBPins()
        if group is None:
            wrong.append(f"{name} belongs to no pin group")
            continue
        if not pins or not pins[0].getBoxes() or pins[0].getPlacementStatus() == "NONE":
            wrong.append(f"{name} is not placed")
            continue
        shape = pins[0].getBoxes()[0]
        pbox = box(shape)
        if metal(shape.getTechLayer().getName()) > TOP_SIGNAL_LAYER:
            wrong.append(f"{name} on {shape.getTechLayer().getName()}")
        placed = {
            "notch_south": abs(pbox[3] - notch[1]) <= tolerance and pbox[0] >= notch[0],
            "notch_west": abs(pbox[2] - notch[0]) <= tolerance and pbox[1] >= notch[1],
            "south": abs(pbox[1] - die[1]) <= tolerance and pbox[2] <= corridor,
            "west": abs(pbox[0] - die[0]) <= tolerance,
        }[group]
        if not placed:
            wrong.append(f"{name} at ({um(block, pbox[0]):.2f}, {um(block, pbox[1]):.2f}) is off its {group} edge")
    summary = ", ".join(f"{group} {count}" for group, count in sorted(counts.items(), key=str))
    report("pin_edges", not wrong, summary if not wrong else f"{len(wrong)} pins wrong: " + "; ".join(wrong[:5]))

    supplies = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = {shape.getTechLayer().getName() for bterm in net.getBTerms() for pin in bterm.getBPins()
                  for shape in pin.getBoxes()}
        supplies.append((net.getName(), SUPPLY_LAYER in layers))
    report("supply_pins", bool(supplies) and all(ok for _, ok in supplies),
           ", ".join(f"{name} {'on' if ok else 'not on'} {SUPPLY_LAYER}" for name, ok in supplies) or "no supply net")


# SCAN CHAINS
def loads(net):
    """Input pins and ports reached from a net through buffers."""
    found, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        found += [("port", bterm) for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if PASS_THROUGH.match(inst.getMaster().getName()):
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
            else:
                found.append(("pin", iterm))
    return found


def output_net(inst):
    for pin in ("Q", "Q_N"):
        iterm = inst.findITerm(pin)
        if iterm is not None and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def clock_domain(inst):
    """The port that clocks a flop, through clock gates, buffers and inverters."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        gate_clock = drivers[0].findITerm("CLK")
        inputs = [iterm for iterm in drivers[0].getITerms() if iterm.isInputSignal()]
        if gate_clock is not None:
            net = gate_clock.getNet()
        elif len(inputs) == 1:
            net = inputs[0].getNet()
        else:
            return None
    return None


def check_chains(block):
    scan = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None and inst.findITerm("SCE") is not None]
    plain = [inst.getName() for inst in block.getInsts() if PLAIN_FLOP.match(inst.getMaster().getName())]
    report("full_scan", not plain and bool(scan),
           f"{len(scan)} scan flops, {len(plain)} flops without scan" + (f" ({plain[0]} ...)" if plain else ""))

    lengths, problems, visited, domains = [], [], set(), []
    for index in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            problems.append(f"scan_in[{index}] missing or unconnected")
            continue
        net, length, last = bterm.getNet(), 0, None
        domains.append(set())
        while True:
            reached = loads(net)
            ports = [item for kind, item in reached if kind == "port" and item.getName().startswith("scan_out")]
            nexts = [item.getInst() for kind, item in reached if kind == "pin" and item.getMTerm().getName() == "SCD"]
            if ports and not nexts:
                if ports[0].getName() != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {ports[0].getName()}")
                break
            if len(nexts) != 1 or nexts[0].getName() in visited:
                problems.append(f"chain {index} breaks after {length} flops")
                break
            last = nexts[0]
            visited.add(last.getName())
            domains[-1].add(clock_domain(last))
            length += 1
            net = output_net(last)
        if last is not None and SYNCHRONIZER.search(last.getName()):
            problems.append(f"chain {index} ends on synchronizer flop {last.getName()}")
        lengths.append(length)
    report("chain_count", len(lengths) == CHAINS and not problems,
           f"{len(lengths)} chains traced" + (": " + "; ".join(problems[:4]) if problems else ""))
    mixed = [f"chain {index} on {' and '.join(sorted(map(str, clocks)))}" for index, clocks in enumerate(domains)
             if len(clocks) != 1 or None in clocks]
    report("chain_domains", len(domains) == CHAINS and not mixed and domains[APB_CHAIN] == {"pclk"}
           and all(clocks == {"clk"} for index, clocks in enumerate(domains) if index != APB_CHAIN),
           f"clocks per chain {' '.join('/'.join(sorted(map(str, clocks))) for clocks in domains)}"
           + (": " + "; ".join(mixed[:4]) if mixed else ""))
    core = [length for index, length in enumerate(lengths) if index != APB_CHAIN]
    balanced = bool(core) and max(core) - min(core) <= CHAIN_SPREAD and sum(lengths) == len(scan)
    report("chain_balance", balanced, f"lengths {' '.join(map(str, lengths))}, {sum(lengths)} of {len(scan)} flops "
           f"(clk chains spread at most {CHAIN_SPREAD}, chain {APB_CHAIN} holds the pclk flops)")


# SETTINGS
def check_settings(paths):
    wrong = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for variable, value in re.findall(r"^\s*(?:export\s+)?(MAX_ROUTING_LAYER|MAX_CLK_ROUTING_LAYER|IO_PLACER_[HV])"
                                          r"\s*[:?]?=\s*(\S+)", text, re.M):
            if not re.match(r"met\d$", value) or metal(value) > TOP_SIGNAL_LAYER:
                wrong.append(f"{os.path.basename(path)}: {variable} = {value}")
        for line in re.findall(r"^\s*set_routing_layers\b.*$", text, re.M):
            if re.search(r"met[5-9]", line):
                wrong.append(f"{os.path.basename(path)}: {line.strip()}")
    report("routing_layers", bool(paths) and not wrong,
           f"no signal layer above met{TOP_SIGNAL_LAYER} in {len(paths)} files" if not wrong else "; ".join(wrong))


def main():
    global ARGS
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--settings", nargs="*", default=[], help="config.mk and hook scripts")
    parser.add_argument("--band", nargs=2, type=float, default=(40.0, 50.0), metavar=("LOW", "HIGH"))
    ARGS = parser.parse_args()
    if ARGS.lef is None:
        ARGS.lef = default_lefs()
    paths = [path for pattern in ARGS.settings for path in sorted(glob.glob(pattern))]

    block = load(ARGS)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    # Fill cells are left out: they take free sites only and are not part of the utilization.
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER"]
    die, notch = check_outline(block, macros, cells)
    check_macros(block, macros, die, notch)
    check_pins(block, die, notch)
    check_chains(block)
    check_settings(paths)

    print(f"check_floorplan: {'FAIL' if failures else 'PASS'}" + (f" ({' '.join(failures)})" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL check_floorplan: could not run ({error})")
        sys.exit(1)
