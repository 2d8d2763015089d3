#!/usr/bin/env python3
"""Equivalence of surviving mutants against the RTL, module by module, with Yosys."""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Each mutant is one text change in a copy of one RTL file. ignore lists the
# internal signals that may differ without being seen (never a port).
MUTANTS = {
    "draw27": {
        "top": "acq_gcor",
        "file": "acq_gcor.sv",
        "old": "    end else if (start_q) begin\n      metric_q <= energy;\n",
        "new": "    end else if (!start_q) begin\n      metric_q <= energy;\n",
        "ignore": ["metric_q", "better", "peak_metric", "peak_phase", "peak_pos"],
    },
    "draw32": {
        "top": "acq_gcor",
        "file": "acq_gcor.sv",
        "old": "            req_tap <= 2'd2;\n          end\n        end\n",
        "new": "            req_tap <= 2'd2;\n          end\n        end\n"
               "        if ({state[2], 1'b0, state[0]} == 3'd1 && !flushing && !clear) begin\n"
               "          if (tap_missing[0]) begin\n"
               "            gcor_addr <= tap_addr[0][12:2];\n"
               "          end else if (tap_missing[1]) begin\n"
               "            gcor_addr <= tap_addr[1][12:2];\n"
               "          end else if (tap_missing[2]) begin\n"
               "            gcor_addr <= tap_addr[2][12:2];\n"
               "          end\n"
               "        end\n",
        "ignore": [],
    },
    "draw109": {
        "top": "acq_gcor",
        "file": "acq_gcor.sv",
        "old": "      if (gcor_gnt) begin\n        tap_tag[req_tap] <= gcor_addr;\n",
        "new": "      tap_tag[req_tap] <= gcor_addr;\n      if (gcor_gnt) begin\n",
        "ignore": ["tap_tag", "tap_ok"],
    },
    "draw25": {
        "top": "acq_win",
        "file": "acq_win.sv",
        "old": "      win_ready <= 1'b0;\n      win_offset <= '0;\n    end else if (cmd_search_start) begin\n",
        "new": "      win_ready <= 1'b0;\n    end else if (cmd_search_start) begin\n",
        "ignore": [],
    },
    "draw103": {
        "top": "acq_trk",
        "file": "acq_trk.sv",
        "old": "      r1_valid <= 1'b0;\n      r1_symbol <= 1'b0;\n",
        "new": "      r1_symbol <= 1'b0;\n",
        "ignore": ["r1_valid"],
    },
    "draw111": {
        "top": "acq_lane",
        "params": ["LANE=3"],
        "file": "acq_lane.sv",
        "old": "      rotate_valid <= 1'b0;\n      rotate_load <= 1'b0;\n",
        "new": "      rotate_load <= 1'b0;\n",
        "ignore": ["rotate_valid"],
    },
    # self-test: a change that a port shows, which the check must refuse
    "selftest_reset": {
        "top": "acq_gcor",
        "file": "acq_gcor.sv",
        "old": "      gcor_blocks <= '0;\n      gcor_valid_now <= 1'b0;\n      gcor_published <= 1'b0;\n      irq_gcor_block <= 1'b0;\n    end else begin\n",
        "new": "      gcor_valid_now <= 1'b0;\n      gcor_published <= 1'b0;\n      irq_gcor_block <= 1'b0;\n    end else begin\n",
        "ignore": [],
        "observable": True,
    },
}

# proven at the module's ports by this script
PROVEN = ["draw27"]
SELFTESTS = ["selftest_reset"]
STEPS = 20


def rtl_files():
    design = json.loads((ROOT / "design.json").read_text())
    return [ROOT / name for name in design["files"]]


def mutate(name, out):
    """Copies the RTL into out/rtl and applies the mutant's change to its file."""
    mutant = MUTANTS[name]
    rtl = out / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    rtl.mkdir(parents=True)
    for path in rtl_files():
        shutil.copy(path, rtl / path.name)
    target = rtl / mutant["file"]
    text = target.read_text()
    if text.count(mutant["old"]) != 1:
        raise RuntimeError(f"{name}: the text to change occurs {text.count(mutant['old'])} times in {mutant['file']}")
    target.write_text(text.replace(mutant["old"], mutant["new"]))
    return rtl


def read_top(files, top, params):
    overrides = " ".join(f"-G {p}" for p in params)
    return "\n".join([
        f"read_slang --top {top} {overrides} -j 1 --single-unit --ignore-timing --ignore-assertions {' '.join(files)}",
        "proc", "memory", "flatten", f"hierarchy -top {top}", "async2sync", "opt_clean",
    ])


def scripts(name, rtl, out):
    """Writes the base case (from reset, with the mutated copy's flops free) and the induction."""
    mutant = MUTANTS[name]
    top = mutant["top"]
    params = mutant.get("params", [])
    gold = [str(path) for path in rtl_files()]
    gate = [str(rtl / path.name) for path in rtl_files()]
    ignore = out / "ignore.txt"
    ignore.write_text("".join(f"{signal}\n" for signal in mutant["ignore"]))
    pair = "\n".join([
        read_top(gold, top, params), f"rename {top} gold", "design -stash gold",
        read_top(gate, top, params), f"rename {top} gate", "design -copy-from gold -as gold gold",
    ])

    # Base case: reset in the first step, every flop otherwise free, so the
    # flop that lost its reset keeps an arbitrary value.
    base = out / "base.ys"
    base.write_text("\n".join([
        pair,
        f"equiv_make -make_assert -blacklist {ignore} gold gate base",
        "hierarchy -top base",
        "flatten",
        f"sat -seq {STEPS + 1} -prove-asserts -set-at 1 rst_n 0 -show-inputs -show-outputs -verify",
    ]) + "\n")

    # Induction: every matched signal equal for STEPS cycles keeps them equal
    induct = out / "induct.ys"
    induct.write_text("\n".join([
        pair,
        f"equiv_make -blacklist {ignore} gold gate equiv",
        "hierarchy -top equiv",
        f"equiv_simple -seq {STEPS}",
        f"equiv_induct -seq {STEPS}",
        "equiv_status -assert",
    ]) + "\n")
    return base, induct


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), str(script)], stdout=subprocess.DEVNULL,
                            stderr=subprocess.DEVNULL)
    return result.returncode == 0


def check(name, out_root):
    """Returns 'proven', 'observable' (base case fails) or 'unproven' (induction fails)."""
    out = out_root / name
    out.mkdir(parents=True, exist_ok=True)
    rtl = mutate(name, out)
    base, induct = scripts(name, rtl, out)
    if not yosys(base, out / "base.log"):
        text = (out / "base.log").read_text()
        if "SAT proof finished - model found: FAIL!" not in text:
            raise RuntimeError(f"{name}: base case did not run, see {out / 'base.log'}")
        return "observable"
    if not yosys(induct, out / "induct.log"):
        text = (out / "induct.log").read_text()
        if not re.search(r"unproven", text):
            raise RuntimeError(f"{name}: induction did not run, see {out / 'induct.log'}")
        return "unproven"
    if "Equivalence successfully proven!" not in (out / "induct.log").read_text():
        raise RuntimeError(f"{name}: no verdict in {out / 'induct.log'}")
    return "proven"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="mutants to check (default: the proven ones)")
    parser.add_argument("--selftest", action="store_true", help="the check must refuse observable changes")
    parser.add_argument("--out", default=str(ROOT / "build" / "mutant_equiv"))
    args = parser.parse_args()
    out_root = pathlib.Path(args.out)
    names = args.names or (SELFTESTS if args.selftest else PROVEN)
    status = 0
    for name in names:
        try:
            verdict = check(name, out_root)
        except RuntimeError as error:
            print(f"mutant_equiv {name}: FAIL, {error}")
            status = 1
            continue
        wanted = "observable" if MUTANTS[name].get("observable") else "proven"
        if args.selftest and verdict == "proven":
            print(f"mutant_equiv {name}: FAIL, proven equivalent although a port shows it")
            status = 1
        elif not args.selftest and verdict != wanted:
            print(f"mutant_equiv {name}: FAIL, {verdict}")
            status = 1
        else:
            print(f"mutant_equiv {name}: {verdict}")
    return status


if __name__ == "__main__":
    sys.exit(main())
