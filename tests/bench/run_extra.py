#!/usr/bin/env python3
"""Build the bench hsc_extra_tb with Verilator and run each of its runs.

The bench's files and runs are those of the [[extra_bench]] entry of signoff/hsc.toml, and the RTL files those of
design.json, read from --rtl. With --plant, the RTL is copied into the output folder and one fault is written
into the copy first. With --no-assert, the RTL's assertions are off, so that only the ports can show a fault.
The last line is 'run_extra: PASS', or 'run_extra: FAIL (<runs>)' with the runs that did not end in BENCH PASS,
or 'run_extra: FAIL (could_not_run) <reason>'.
"""
import argparse
import json
import os
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TOP = "hsc_extra_tb"
GATE_MODEL = "tests/gating/sky130_fd_sc_hd__sdlclkp_1.sv"
BUILD_TIMEOUT_S = 1800
RUN_TIMEOUT_S = 120

# push_last: the coder's last code that fills its word no longer marks that word as the stream's last.
# slot_free: slot 6 stays full when the coder frees it, and is freed when the coder frees any other slot.
PLANTS = {
    "push_last": ("rtl/hsc_coder.sv", "      push_last = h_last && pack_total == 6'd32;\n", "      ;\n"),
    "slot_free": ("rtl/hsc_sequencer.sv", "end else if (slot_free && slot_free_index == 4'(index)) begin",
                  "end else if (slot_free && (slot_free_index == 4'(index)) != (index == 6)) begin"),
}


def could_not_run(reason):
    print(f"run_extra: FAIL (could_not_run) {reason}")
    sys.exit(1)


def read_settings():
    try:
        with open(os.path.join(ROOT, "design.json")) as handle:
            design = json.load(handle)
        with open(os.path.join(ROOT, "signoff", "hsc.toml"), "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, ValueError) as error:
        could_not_run(f"{type(error).__name__}: {error}")
    benches = [bench for bench in config.get("extra_bench", []) if bench.get("top") == TOP]
    if len(benches) != 1:
        could_not_run(f"signoff/hsc.toml has {len(benches)} [[extra_bench]] entries for {TOP}, expected one")
    if not benches[0].get("plusargs"):
        could_not_run(f"the [[extra_bench]] entry for {TOP} has no runs")
    return design, benches[0]


def plant_fault(rtl, out, name):
    path, old, new = PLANTS[name]
    copy = os.path.join(out, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(rtl, copy)
    target = os.path.join(copy, os.path.relpath(path, "rtl"))
    with open(target) as handle:
        text = handle.read()
    if text.count(old) != 1:
        could_not_run(f"the line of fault {name} occurs {text.count(old)} times in {path}, expected once")
    with open(target, "w") as handle:
        handle.write(text.replace(old, new))
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default="rtl", help="folder that holds the RTL files of design.json")
    parser.add_argument("--plant", choices=sorted(PLANTS), help="fault to write into a copy of the RTL")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--jobs", type=int, default=4, help="Verilator build jobs")
    parser.add_argument("--no-assert", action="store_true", help="run with the RTL's assertions off")
    args = parser.parse_args()

    design, bench = read_settings()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    source = os.path.join(ROOT, args.rtl)
    if not os.path.isdir(source):
        could_not_run(f"no RTL folder {args.rtl}")
    rtl = plant_fault(source, out, args.plant) if args.plant else source
    if shutil.which("verilator") is None:
        could_not_run("verilator not found")

    rtl_files = [os.path.join(rtl, os.path.relpath(name, "rtl")) for name in design["files"]]
    macro_models = sorted(os.path.join(ROOT, "sim", "macros", name)
                          for name in os.listdir(os.path.join(ROOT, "sim", "macros")) if name.endswith(".v"))
    files = macro_models + [os.path.join(ROOT, GATE_MODEL)] + rtl_files + [os.path.join(ROOT, name)
                                                                           for name in bench["files"]]
    missing = [os.path.relpath(name, ROOT) for name in files if not os.path.exists(name)]
    if missing:
        could_not_run(f"{len(missing)} files missing, the first {missing[0]}")

    obj = os.path.join(out, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps", "--top-module", TOP, "-Mdir", obj] + files
    started = time.time()
    try:
        with open(os.path.join(out, "build.log"), "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        could_not_run(f"Verilator build over {BUILD_TIMEOUT_S} s")
    if result.returncode != 0:
        could_not_run(f"Verilator build failed, see {os.path.join(out, 'build.log')}")
    print(f"run_extra: built in {time.time() - started:.0f} s")

    period = design["clocks"][0]["period_ns"]
    failed = []
    for plusargs in bench["plusargs"]:
        name = plusargs.lstrip("+").replace(" +", ",")
        switches = plusargs.split() + [f"+period_ns={period}"]
        if args.no_assert:
            switches.append("+verilator+noassert")
        try:
            result = subprocess.run([os.path.join(obj, f"V{TOP}")] + switches,
                                    cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
            # Verilator's closing report lines start with '- ' and are not the bench's.
            lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
            with open(os.path.join(out, f"{name}.log"), "w") as log:
                log.write(result.stdout + result.stderr)
        except subprocess.TimeoutExpired:
            lines = [f"time-out after {RUN_TIMEOUT_S} s"]
            result = None
        errors = lines + (result.stderr.splitlines() if result is not None else [])
        faults = [line for line in errors if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
        passed = (result is not None and result.returncode == 0 and not faults and bool(lines)
                  and lines[-1] == "BENCH PASS")
        print(f"run_extra: {'pass' if passed else 'fail'} ({name}) "
              f"{'' if passed else (faults or lines or ['no output'])[0]}".rstrip())
        if not passed:
            failed.append(name)

    print(f"run_extra: FAIL ({' '.join(failed)})" if failed else "run_extra: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
