#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CELL_MODELS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), os.environ.get("PDK", "sky130A"),
                           "libs.ref", "sky130_fd_sc_hd", "verilog")
MACRO_MODELS = os.path.join(ROOT, "sim", "macros")
BENCH = os.path.join(ROOT, "tests", "reset", "reset_tb.sv")
TIMEOUT_S = 900
CHECK_FROM_NS = 50                 # the first edges of both clocks have passed with both resets low

# fetch_req_kind is held to the same rule: the frame-buffer controller may decode it before valid.
CONTROL = ["fetch_req_valid", "fetch_rready", "dl_valid", "dl_last", "fetch_req_kind", "apb_pready", "apb_pslverr"]
DATA = ["fetch_req_addr", "dl_data", "apb_prdata", "scan_out"]

failures = []


def report(name, passed, detail, binding=True):
    if not binding:
        print(f"{'PASS' if passed else 'NOTE'} {name}: {detail}")
        return
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def could_not_run(reason):
    print(f"reset_run: FAIL (could_not_run) {reason}")
    sys.exit(1)


def run(command, log):
    result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="gate-level netlist of hsc with kit cells")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "h_own", "reset"))
    args = parser.parse_args()

    if not args.netlist or not os.path.isfile(args.netlist):
        could_not_run(f"netlist {args.netlist} is missing")
    os.makedirs(args.out, exist_ok=True)
    macro_models = sorted(os.path.join(MACRO_MODELS, name) for name in os.listdir(MACRO_MODELS)
                          if name.endswith(".v"))

    # SIMULATION
    # Flops get a unit clock-to-Q delay and every other cell none, as in the scan shift run.
    executable = os.path.join(args.out, "reset_tb.vvp")
    started = time.time()
    result = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "reset_tb", "-o", executable,
                  BENCH, os.path.abspath(args.netlist), *macro_models, os.path.join(CELL_MODELS, "primitives.v"),
                  os.path.join(CELL_MODELS, "sky130_fd_sc_hd.v")], os.path.join(args.out, "compile.log"))
    if result.returncode != 0:
        could_not_run(f"iverilog exit {result.returncode}: {(result.stdout + result.stderr).strip()[-400:]}")
    log = os.path.join(args.out, "simulation.log")
    result = run(["vvp", "-n", executable], log)
    if result.returncode != 0:
        could_not_run(f"vvp exit {result.returncode}, see {log}")
    print(f"NOTE simulation: {time.time() - started:.0f} s, log {log}")

    # SAMPLES
    samples = []
    done = False
    with open(log) as handle:
        for line in handle:
            match = re.match(r"SAMPLE (clk|pclk) ([\d.]+) ([01]) (.*)$", line.strip())
            if match:
                values = dict(field.split("=", 1) for field in match.group(4).split())
                samples.append((float(match.group(2)), match.group(3) == "1", values))
            elif line.strip() == "RESET DONE":
                done = True
    if not done or not samples:
        could_not_run(f"simulation log {log} has no end or no samples")
    release_ns = min((sample_time for sample_time, in_reset, _ in samples if not in_reset), default=None)
    if release_ns is None:
        could_not_run("the resets were never released")

    # JUDGEMENT
    for port in CONTROL + DATA:
        seen = [(sample_time, in_reset, values[port]) for sample_time, in_reset, values in samples
                if port in values and sample_time >= CHECK_FROM_NS]
        if not seen:
            could_not_run(f"no sample of {port}")
        unknown = [item for item in seen if re.search(r"[xzXZ]", item[2])]
        if port in CONTROL and unknown:
            first_time, first_in_reset, value = unknown[0]
            phase = "in reset" if first_in_reset else "after release"
            report(port, False, f"{value} at {first_time} ns ({phase}), unknown in {len(unknown)} of {len(seen)} "
                                "samples")
        elif port in CONTROL:
            report(port, True, f"known in all {len(seen)} samples from {CHECK_FROM_NS} ns, last value {seen[-1][2]}")
        else:
            after = [item for item in unknown if not item[1]]
            detail = f"unknown in {len(after)} samples after release, last {after[-1][2]}" if after else \
                "known after release"
            report(port, not after, f"data, {detail}", binding=False)

    print(f"NOTE both resets released by {release_ns} ns")
    print(f"reset_run: {'FAIL' if failures else 'PASS'}" + (f" ({' '.join(failures)})" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except subprocess.TimeoutExpired as error:
        could_not_run(f"time-out after {error.timeout} s")
    except Exception as error:
        could_not_run(f"{type(error).__name__}: {error}")
