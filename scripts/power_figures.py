#!/usr/bin/env python3
"""Power of hopeite_acq at full load and in idle, by corner, from the final netlist with extracted parasitics."""

import argparse
import hashlib
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import idle_power as bench  # noqa: E402

SRAM = bench.SRAM
CORNERS = {
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
# Full load and idle at typical, as the specification measures them, and
# both windows again at the slow and fast corners
ANALYSES = [("load", "typ"), ("idle", "typ"), ("load", "slow"), ("idle", "slow"), ("load", "fast"), ("idle", "fast")]
COLUMNS = ("total", "cells", "clock", "sequential", "combinational", "sram")


def corner_libs(corner):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    cell, sram = CORNERS[corner]
    return (kit / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{cell}.lib",
            kit / "sg13g2_sram" / "lib" / f"{SRAM}_{sram}.lib")


def simulate(netlist, out_dir, args):
    """Workload run and one VCD per window, kept while the bench build is unchanged."""
    binary, _ = bench.build_bench(netlist, bench.kit_paths(), out_dir, args)
    build_key = (out_dir / "obj" / "inputs.sha256").read_text()
    stamp = out_dir / "dumps.sha256"
    run_log = out_dir / "workload.log"
    dumps = [out_dir / f"{window}.vcd" for window in bench.WINDOWS]
    if stamp.exists() and stamp.read_text() == build_key and run_log.exists() and all(path.exists() for path in dumps):
        windows = bench.workload_windows(run_log)
        print("power_figures: workload and dumps unchanged")
        return windows
    if stamp.exists():
        stamp.unlink()

    seconds = bench.run([binary, "+test=workload", f"+period_ns={bench.ACQ_PERIOD_NS}"], run_log, args.timeout)
    windows = bench.workload_windows(run_log)
    print(f"power_figures: workload passed in {seconds:.0f} s; "
          + ", ".join(f"{window} {start:.1f} to {end:.1f} ns" for window, (start, end) in windows.items()))
    for window, (start, end) in windows.items():
        bench.dump_window(binary, window, start, end, out_dir, args)
    stamp.write_text(build_key)
    return windows


def analyse(netlist, spefs, out_dir, args):
    sta = bench.shutil.which("sta") or bench.shutil.which("openroad")
    if sta is None:
        raise bench.CheckError("neither sta nor openroad found")
    figures = {}
    for window, corner in ANALYSES:
        cell_lib, sram_lib = corner_libs(corner)
        for path in (cell_lib, sram_lib, spefs[corner]):
            if not path.exists():
                raise bench.CheckError(f"{path} is missing")
        report = out_dir / f"{window}_{corner}.instances.rpt"
        log = out_dir / f"{window}_{corner}.sta.log"
        env = dict(os.environ, NETLIST=str(netlist), CELL_LIB=str(cell_lib), SRAM_LIB=str(sram_lib),
                   SDC=str(bench.SDC), VCD=str(out_dir / f"{window}.vcd"), SCOPE="dut", REPORT=str(report),
                   SPEF=str(spefs[corner]))
        command = [sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", bench.TCL]
        try:
            seconds = bench.run(command, log, args.timeout, env=env)
            result = bench.report_figures(log, report)
        except bench.CheckError as problem:
            raise bench.CheckError(f"no power report for {window} at {corner}: {problem}")
        if result["annotated_pct"] < bench.ANNOTATION_LIMIT_PCT:
            raise bench.CheckError(f"{window} at {corner} annotates {result['annotated_pct']:.1f}% of pins, "
                                   f"under {bench.ANNOTATION_LIMIT_PCT:.0f}%")
        if result["cells"] <= 0.0 or result["clock"] <= 0.0:
            raise bench.CheckError(f"{window} at {corner} has no standard-cell or clock-tree power; see {log}")
        figures[(window, corner)] = result
        print(f"power_figures: {window} at {corner} in {seconds:.0f} s: total {result['total']:.4f} mW, "
              f"standard cells {result['cells']:.4f} mW, clock tree {result['clock']:.4f} mW, "
              f"SRAMs {result['sram']:.4f} mW")
    return figures


def table(figures, netlist, spefs, windows):
    lines = [f"# hopeite_acq power in mW, written by scripts/power_figures.py",
             f"# netlist {netlist}"]
    lines += [f"# parasitics {corner} {spefs[corner]}" for corner in CORNERS]
    lines += [f"# {window} window {start:.1f} to {end:.1f} ns of the bench's workload run"
              for window, (start, end) in windows.items()]
    lines.append("# cells is every standard cell (total less the SRAMs); clock is the clock tree's own buffers,")
    lines.append("# inverters and gates, which cells includes")
    lines.append(f"{'window':<7} {'corner':<6} " + " ".join(f"{name:>13}" for name in COLUMNS))
    for window, corner in ANALYSES:
        result = figures[(window, corner)]
        lines.append(f"{window:<7} {corner:<6} " + " ".join(f"{result[name]:13.4f}" for name in COLUMNS))
    for corner in CORNERS:
        ratio = 100.0 * figures[("idle", corner)]["cells"] / figures[("load", corner)]["cells"]
        lines.append(f"idle_ratio {corner} {ratio:.2f} % of full-load standard-cell power")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist without supplies")
    for corner in CORNERS:
        parser.add_argument(f"--spef-{corner}", required=True, help=f"parasitics at the {corner} corner")
    parser.add_argument("--out", required=True, help="work folder for the bench build, dumps and reports")
    parser.add_argument("--table", required=True, help="the power table to write")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=5400.0, help="seconds for each tool run")
    args = parser.parse_args()
    started = time.monotonic()

    try:
        if not 1 <= args.threads <= 4:
            raise bench.CheckError("use 1 to 4 threads")
        netlist = Path(args.netlist).absolute()
        if not netlist.exists():
            raise bench.CheckError(f"no netlist at {netlist}")
        spefs = {corner: Path(getattr(args, f"spef_{corner}")).absolute() for corner in CORNERS}
        out_dir = Path(args.out).absolute()
        out_dir.mkdir(parents=True, exist_ok=True)
        windows = simulate(netlist, out_dir, args)
        figures = analyse(netlist, spefs, out_dir, args)
    except bench.CheckError as problem:
        print(f"power_figures: FAIL, {problem}")
        return 1

    text = table(figures, netlist, spefs, windows)
    Path(args.table).write_text(text)
    print(text, end="")
    ratio = 100.0 * figures[("idle", "typ")]["cells"] / figures[("load", "typ")]["cells"]
    verdict = "PASS" if ratio <= bench.RATIO_LIMIT_PCT else "FAIL"
    print(f"power_figures: idle {ratio:.2f}% of full load at typical against {bench.RATIO_LIMIT_PCT:.0f}%, "
          f"{time.monotonic() - started:.0f} s in all")
    print(f"POWER_FIGURES {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
