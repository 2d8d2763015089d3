#!/usr/bin/env python3
"""Four-state reset check of hopeite_acq in Icarus, on the RTL and on its netlists."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "four_state_tb.sv"
SYNTH_NETLIST = ROOT / "build" / "hopeite_acq" / "results" / "1_2_yosys.v"
FINAL_NETLIST = ROOT / "build" / "signoff" / "hopeite_acq" / "layout" / "final.v"
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Flop and latch output delay in the cell models (ns, their time unit)
Q_DELAY_NS = 0.1


def kit_paths():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    return {
        "cells": kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        "udp": kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        "sram": kit / "sg13g2_sram" / "verilog" / f"{SRAM}.v",
        "sram_core": kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    }


def cell_models(kit_cells, out_dir):
    """Write a run-time copy of the kit's cell models for the netlist runs.

    The kit's models have zero delay, so after a clock tree a flop that is
    clocked a few buffer events late already sees the new Q of the flop that
    launches its data, and the bit is lost. We give every flop and latch output
    a small delay and leave the clock path at zero. The specify blocks go too,
    because Icarus does not take their ifnone edge paths, and without timing
    checks the delayed_* nets are the pins themselves.
    """
    text = kit_cells.read_text()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"^\s*wire\s+delayed_[^;]*;[ \t]*\n", "", text, flags=re.M)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)

    missing = []

    def delay_outputs(match):
        body = match.group(0)
        if not re.search(r"\bihp_(dff|latch)", body):
            return body
        name = re.match(r"module\s+(\w+)", body).group(1)
        outputs = re.search(r"\boutput\s+([^;]*);", body).group(1)
        for port in ("Q", "Q_N"):
            if re.search(rf"\b{port}\b", outputs):
                body, count = re.subn(rf"\bbuf\s*\(\s*{port}\s*,", f"buf #({Q_DELAY_NS}) ({port},", body)
                if count != 1:
                    missing.append(f"{name}.{port}")
        return body

    text = re.sub(r"\bmodule\s+\w+.*?\bendmodule\b", delay_outputs, text, flags=re.S)
    if missing:
        raise RuntimeError("no output buffer to delay in " + ", ".join(missing))
    if "delayed_" in text or "specify" in text:
        raise RuntimeError("the kit's cell models changed shape; the run-time copy is incomplete")

    out_dir.mkdir(parents=True, exist_ok=True)
    copy = out_dir / "sg13g2_stdcell_qdelay.v"
    copy.write_text(text)
    return copy


def run(command, log, timeout, cwd):
    start = time.monotonic()
    with open(log, "w") as handle:
        handle.write("# " + " ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return status, time.monotonic() - start


def parse(log):
    figures = {}
    patterns = {
        "control": r"^four_state control checks (\d+) unknown (\d+)$",
        "data": r"^four_state data checks (\d+) unknown (\d+)$",
        "errors": r"^four_state errors (\d+)$",
        "samples": r"^four_state samples sat (\d+) ter (\d+) updates sat (\d+) ter (\d+)$",
        "done": r"^four_state done at ([\d.]+) ns$",
    }
    unknown = []
    messages = []
    for line in Path(log).read_text(errors="replace").splitlines():
        line = line.strip()
        for key, pattern in patterns.items():
            found = re.match(pattern, line)
            if found:
                figures[key] = found.groups()
        if line.startswith("four_state unknown"):
            unknown.append(line)
        elif line.startswith("four_state error:"):
            messages.append(line)
    return figures, unknown, messages


def check(label, sources, args, out_dir):
    vvp = out_dir / f"{label}.vvp"
    compile_log = out_dir / f"{label}.compile.log"
    run_log = out_dir / f"{label}.log"

    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", vvp, BENCH] + sources
    status, compile_seconds = run(command, compile_log, args.timeout, ROOT)
    if status != 0 or not vvp.exists():
        print(f"four_state {label}: FAIL, iverilog stopped ({status}); see {os.path.relpath(compile_log)}")
        return False

    status, run_seconds = run(["vvp", "-n", vvp], run_log, args.timeout, ROOT)
    figures, unknown, messages = parse(run_log)
    for line in unknown + messages:
        print(f"  {line}")

    problems = []
    if status != 0:
        problems.append(f"vvp stopped ({status})")
    for key in ("control", "data", "errors", "samples", "done"):
        if key not in figures:
            problems.append(f"no '{key}' line in the log")
    if not problems:
        control_checks, control_unknown = (int(value) for value in figures["control"])
        data_checks, data_unknown = (int(value) for value in figures["data"])
        errors = int(figures["errors"][0])
        if control_checks == 0:
            problems.append("no control output was checked")
        if control_unknown:
            problems.append(f"{control_unknown} unknown control values")
        if errors:
            problems.append(f"{errors} bench errors")

    if problems:
        print(f"four_state {label}: FAIL, {'; '.join(problems)}; see {os.path.relpath(run_log)}")
        return False

    samples = figures["samples"]
    data_note = "no unknown" if data_unknown == 0 else f"{data_unknown} UNKNOWN"
    print(f"four_state {label}: PASS, control outputs {control_checks} checks with no unknown, "
          f"data outputs {data_checks} checks with {data_note}, "
          f"{samples[0]} and {samples[1]} samples accepted, "
          f"{compile_seconds + run_seconds:.0f} s")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("targets", nargs="*",
                        help="rtl, synth, final or a netlist path (default: rtl synth final)")
    parser.add_argument("--rtl-root", default=str(ROOT),
                        help="folder that design.json's RTL paths are read from")
    parser.add_argument("--out", default=str(ROOT / "build" / "own" / "four_state"))
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for each tool run")
    args = parser.parse_args()

    out_dir = Path(os.path.abspath(args.out))
    out_dir.mkdir(parents=True, exist_ok=True)

    # tools and files
    problems = [f"{tool} not found" for tool in ("iverilog", "vvp") if shutil.which(tool) is None]
    kit = kit_paths()
    needed = list(kit.values()) + [BENCH, ROOT / "design.json"]
    problems += [f"{path} is missing" for path in needed if not path.exists()]
    if problems:
        for problem in problems:
            print(f"four_state: FAIL, {problem}")
        return 1

    design = json.loads((ROOT / "design.json").read_text())
    rtl_files = [Path(args.rtl_root).resolve() / name for name in design["files"]]
    missing = [str(path) for path in rtl_files if not path.exists()]
    if missing:
        print(f"four_state: FAIL, RTL files missing: {' '.join(missing)}")
        return 1

    # A netlist that is not there yet fails, so the check never passes on
    # the RTL alone.
    targets = args.targets or ["rtl", "synth", "final"]

    # The RTL takes the same copy for its clock gates, because with the
    # kit's own models Icarus 13 holds every gated clock low.
    try:
        cells = cell_models(kit["cells"], out_dir / "cells")
    except (RuntimeError, AttributeError) as problem:
        print(f"four_state: FAIL, cell models: {problem}")
        return 1
    models = [cells, kit["udp"], kit["sram"], kit["sram_core"]]

    passed = True
    for target in targets:
        if target == "rtl":
            label = "rtl"
            sources = rtl_files + models
        else:
            netlist = {"synth": SYNTH_NETLIST, "final": FINAL_NETLIST}.get(target, Path(target))
            label = target if target in ("synth", "final") else netlist.stem
            if not netlist.exists():
                print(f"four_state {label}: FAIL, no netlist at {os.path.relpath(netlist)}")
                passed = False
                continue
            sources = [netlist.resolve()] + models
        passed = check(label, sources, args, out_dir) and passed

    print("FOUR_STATE PASS" if passed else "FOUR_STATE FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
