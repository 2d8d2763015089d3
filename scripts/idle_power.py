#!/usr/bin/env python3
"""Idle standard-cell power of hopeite_acq against full load, from the workload run on a netlist."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIGNOFF_OUT = ROOT / "build" / "signoff" / "hopeite_acq"
FINAL_NETLIST = SIGNOFF_OUT / "layout" / "final.v"
BENCH_FILES = [ROOT / "tb" / "acq_tb_pkg.sv", ROOT / "tb" / "hopeite_acq_tb.sv"]
SDC = ROOT / "constraints" / "func.sdc"
TCL = ROOT / "scripts" / "idle_power.tcl"
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
CORNER = "typ_1p20V_25C"
ACQ_PERIOD_NS = 7.2917
RATIO_LIMIT_PCT = 15.0
ANNOTATION_LIMIT_PCT = 95.0
WINDOWS = ("load", "idle")


class CheckError(Exception):
    pass


def kit_paths():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    return {
        "cell_lib": kit / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{CORNER}.lib",
        "sram_lib": kit / "sg13g2_sram" / "lib" / f"{SRAM}_{CORNER}.lib",
        "sram": kit / "sg13g2_sram" / "verilog" / f"{SRAM}.v",
        "sram_core": kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    }


# Liberty reading
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def liberty_tree(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, args):
        nonlocal position
        node = {"kind": kind, "args": args, "attrs": {}, "groups": []}
        while position < len(tokens):
            name = tokens[position]
            position += 1
            if name == "}":
                return node
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                node["attrs"][name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                position += 1
                group_args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        group_args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, group_args))
                elif tokens[position] == ";":
                    position += 1
            else:
                raise CheckError(f"{path}: cannot read the Liberty near {name!r}")
        return node

    return group("file", [])


def expression(text):
    return "(" + text.replace("!", "~").replace("*", "&").replace("+", "|") + ")"


def edge(text):
    text = text.strip()
    if re.fullmatch(r"\w+", text):
        return f"posedge {text}", text
    found = re.fullmatch(r"!\s*(\w+)", text)
    if found:
        return f"negedge {found.group(1)}", f"~{found.group(1)}"
    raise CheckError(f"cannot model the clock or reset expression {text!r}")


def cell_model(cell):
    name = cell["args"][0]
    pins = [group for group in cell["groups"] if group["kind"] == "pin"]
    ports = [pin for pin in pins if pin["attrs"].get("direction") in ("input", "output", "inout")]
    lines = [f"module {name} ({', '.join(pin['args'][0] for pin in ports)});"]
    for pin in ports:
        lines.append(f"  {pin['attrs']['direction']} {pin['args'][0]};")

    # clock gate: a latch open while the clock is low, then an AND
    if "clock_gating_integrated_cell" in cell["attrs"]:
        kind = cell["attrs"]["clock_gating_integrated_cell"]
        if not kind.startswith("latch_posedge"):
            raise CheckError(f"{name}: clock gate of kind {kind} is not modelled")
        role = {}
        for pin in pins:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if pin["attrs"].get(key) == "true":
                    role[key] = pin["args"][0]
        node = [pin for pin in pins if pin["attrs"].get("direction") == "internal"][0]["args"][0]
        enable = role["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in role:
            enable += f" | {role['clock_gate_test_pin']}"
        output = [pin for pin in pins if pin["args"][0] == role["clock_gate_out_pin"]][0]
        lines += [f"  reg {node};",
                  "  always_latch",
                  f"    if (!{role['clock_gate_clock_pin']})",
                  f"      {node} = {enable};",
                  f"  assign {output['args'][0]} = {expression(output['attrs']['state_function'])};",
                  "endmodule"]
        return "\n".join(lines)

    # flip-flops and latches
    for group in cell["groups"]:
        if group["kind"] not in ("ff", "latch"):
            continue
        state, state_n = group["args"]
        attrs = group["attrs"]
        lines.append(f"  reg {state}, {state_n};")
        events = []
        branches = []
        if "clear" in attrs and "preset" in attrs:
            clear_event, clear_true = edge(attrs["clear"])
            preset_event, preset_true = edge(attrs["preset"])
            both = "1'b1" if attrs.get("clear_preset_var1") == "H" else "1'b0"
            both_n = "1'b1" if attrs.get("clear_preset_var2") == "H" else "1'b0"
            events += [clear_event, preset_event]
            branches += [(f"({clear_true}) & ({preset_true})", both, both_n),
                         (clear_true, "1'b0", "1'b1"), (preset_true, "1'b1", "1'b0")]
        elif "clear" in attrs:
            clear_event, clear_true = edge(attrs["clear"])
            events.append(clear_event)
            branches.append((clear_true, "1'b0", "1'b1"))
        elif "preset" in attrs:
            preset_event, preset_true = edge(attrs["preset"])
            events.append(preset_event)
            branches.append((preset_true, "1'b1", "1'b0"))
        if group["kind"] == "ff":
            clock_event, _ = edge(attrs["clocked_on"])
            next_state = expression(attrs["next_state"])
            lines.append(f"  always @({' or '.join([clock_event] + events)})")
            assign = "<="
        else:
            next_state = expression(attrs["data_in"])
            branches.append((expression(attrs["enable"]), next_state, f"~{next_state}"))
            lines.append("  always_latch")
            assign = "="
        keyword = "if"
        for condition, value, value_n in branches:
            lines.append(f"    {keyword} ({condition}) begin {state} {assign} {value}; {state_n} {assign} {value_n}; end")
            keyword = "else if"
        if group["kind"] == "ff":
            lines.append(f"    else begin {state} <= {next_state}; {state_n} <= ~{next_state}; end")

    # outputs
    for pin in ports:
        attrs = pin["attrs"]
        if attrs["direction"] == "input":
            continue
        if "function" not in attrs:
            continue
        value = expression(attrs["function"])
        if "three_state" in attrs:
            value = f"{expression(attrs['three_state'])} ? 1'bz : {value}"
        lines.append(f"  assign {pin['args'][0]} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_cell_models(liberty, path):
    library = [group for group in liberty_tree(liberty)["groups"] if group["kind"] == "library"]
    if not library:
        raise CheckError(f"{liberty}: no library group")
    cells = [group for group in library[0]["groups"] if group["kind"] == "cell"]
    text = ["// Cell models written from the typical Liberty, without delays",
            "`timescale 1ns/1ps",
            "/* verilator lint_off MULTIDRIVEN */"]
    text += [cell_model(cell) for cell in cells]
    path.write_text("\n\n".join(text) + "\n")
    return len(cells)


# simulation
DUMP_TOP = """\
`timescale 1ns/1ps

// Runs the workload bench unchanged and dumps the netlist's activity in one window
module idle_power_dump;

  hopeite_acq_tb bench ();

  string   file;
  realtime start_ns;
  realtime end_ns;
  bit      dumping = 1'b0;

  initial begin
    if ($value$plusargs("dump_file=%s", file)) begin
      if (!$value$plusargs("dump_start_ns=%f", start_ns) || !$value$plusargs("dump_end_ns=%f", end_ns))
        $fatal(1, "dump_start_ns and dump_end_ns are needed with dump_file");
      #(start_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      dumping = 1'b1;
      #(end_ns - start_ns);
      $finish;
    end
  end

  // The bench may finish first, at the end of the idle window.
  final
    if (dumping) begin
      $dumpflush;
      $display("idle_power dumped %0.1f to %0.1f ns", start_ns, $realtime);
    end

endmodule
"""


def run(command, log, timeout, cwd=ROOT, env=None):
    start = time.monotonic()
    with open(log, "w") as handle:
        handle.write("# " + " ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run([str(part) for part in command], cwd=cwd, env=env, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout:.0f} s; see {os.path.relpath(log)}")
    if result.returncode != 0:
        raise CheckError(f"{Path(str(command[0])).name} stopped with status {result.returncode}; "
                         f"see {os.path.relpath(log)}")
    return time.monotonic() - start


def build_bench(netlist, kit, out_dir, args):
    cells = out_dir / "cells.sv"
    count = write_cell_models(kit["cell_lib"], cells)
    top = out_dir / "idle_power_dump.sv"
    top.write_text(DUMP_TOP)

    sources = [netlist, cells, kit["sram"], kit["sram_core"]] + BENCH_FILES + [top]
    # Verilator 5.046 stops with an internal error in V3Localize when this
    # bench, a netlist and --trace meet. Without its gate optimization
    # (-fno-gate) it builds, and it keeps more of the netlist's nets.
    # Synthesis names most cells _N_, which Verilator leaves out of the
    # trace unless told (--trace-underscore).
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-DFUNCTIONAL", "-fno-gate", "--top-module", "idle_power_dump", "--Mdir", out_dir / "obj",
               "-o", "bench", "-j", str(args.threads), "--output-split-cfuncs", "1000", "--output-split-ctrace", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-I" + str(ROOT / "tb")] + sources

    # The build takes minutes, so it is kept while its inputs are unchanged.
    key = hashlib.sha256(" ".join(map(str, command)).encode())
    for source in sources:
        key.update(Path(source).read_bytes())
    stamp = out_dir / "obj" / "inputs.sha256"
    binary = out_dir / "obj" / "bench"
    if binary.exists() and stamp.exists() and stamp.read_text() == key.hexdigest():
        print(f"idle_power: bench build unchanged ({count} cell models)")
        return binary, 0.0
    shutil.rmtree(out_dir / "obj", ignore_errors=True)
    seconds = run(command, out_dir / "build.log", args.timeout)
    if not binary.exists():
        raise CheckError(f"verilator left no binary; see {os.path.relpath(out_dir / 'build.log')}")
    stamp.write_text(key.hexdigest())
    print(f"idle_power: bench built with {count} cell models in {seconds:.0f} s")
    return binary, seconds


def workload_windows(log):
    text = Path(log).read_text(errors="replace")
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise CheckError(f"the workload run did not pass; see {os.path.relpath(log)}")
    figures = {}
    for name, value in re.findall(r"^FIGURE (\w+) ([-\d.eE+]+)$", text, flags=re.M):
        figures[name] = float(value)
    windows = {}
    for window in WINDOWS:
        keys = (f"{window}_start_ns", f"{window}_end_ns")
        missing = [key for key in keys if key not in figures]
        if missing:
            raise CheckError(f"the workload run printed no {' or '.join(missing)}")
        start, end = figures[keys[0]], figures[keys[1]]
        if end - start < 10 * ACQ_PERIOD_NS:
            raise CheckError(f"the {window} window {start} to {end} ns is empty")
        windows[window] = (start, end)
    return windows


def design_vcd(raw, vcd, end_ns):
    """Copy the design's part of the dump, with the design as the top scope.

    Verilator dumps the bench too, and OpenSTA takes the identifier after a
    real value for a time stamp when it begins with '#', so only the netlist's
    nets are kept. The copy ends at the window's end, which the simulator
    leaves out when nothing changes then.
    """
    scope = []
    depth = None
    kept = set()
    unit_ps = None
    first_time = None
    last_time = None
    changes = 0
    with open(raw, "rb") as source, open(vcd, "wb") as copy:
        for line in source:
            if line.startswith(b"$enddefinitions"):
                copy.write(line)
                break
            words = line.split()
            if not words:
                continue
            if words[0] == b"$timescale":
                while b"$end" not in words:
                    words += source.readline().split()
                found = re.fullmatch(rb"(\d+)(fs|ps|ns)", b"".join(words[1:-1]))
                if not found:
                    raise CheckError(f"{os.path.relpath(raw)}: unknown time scale")
                unit_ps = int(found.group(1)) * {b"fs": 1e-3, b"ps": 1.0, b"ns": 1e3}[found.group(2)]
                copy.write(b"$timescale " + b"".join(words[1:-1]) + b" $end\n")
            elif words[0] == b"$scope":
                scope.append(words[2])
                if depth is None and words[2] == b"dut":
                    depth = len(scope)
                if depth is not None and 0 < depth <= len(scope):
                    copy.write(line)
            elif words[0] == b"$upscope":
                if depth is not None and 0 < depth <= len(scope):
                    copy.write(line)
                if depth == len(scope):
                    depth = -1
                scope.pop()
            elif words[0] == b"$var" and depth is not None and 0 < depth <= len(scope):
                if words[1] != b"real":
                    kept.add(words[3])
                    copy.write(line)
        for line in source:
            if line[:1] == b"#":
                last_time = int(line[1:])
                if first_time is None:
                    first_time = last_time
                copy.write(line)
            elif line[:1] in b"bBrR":
                if line.split()[-1] in kept and line[:1] in b"bB":
                    copy.write(line)
                    changes += last_time != first_time
            elif line[:1] in b"01xzXZ":
                if line[1:].strip() in kept:
                    copy.write(line)
                    changes += last_time != first_time
        if depth is None or not kept or unit_ps is None or last_time is None:
            raise CheckError(f"{os.path.relpath(raw)} has no dut scope, time scale or time")
        end_ticks = int(round(end_ns * 1000.0 / unit_ps))
        if last_time < end_ticks:
            copy.write(f"#{end_ticks}\n".encode())
    return changes


def count_changes(vcd):
    """Value changes after the first time stamp, as design_vcd counts them."""
    changes = 0
    stamps = 0
    with open(vcd, "rb") as source:
        for line in source:
            if line.startswith(b"$enddefinitions"):
                break
        for line in source:
            if line[:1] == b"#":
                stamps += 1
            elif stamps > 1 and line[:1] in b"01xzXZbB":
                changes += 1
    if stamps == 0:
        raise CheckError(f"{os.path.relpath(vcd)} has no time stamp")
    return changes


def dump_window(binary, window, start, end, out_dir, args):
    raw = out_dir / f"{window}.full.vcd"
    vcd = out_dir / f"{window}.vcd"
    for path in (raw, vcd):
        if path.exists():
            path.unlink()
    log = out_dir / f"{window}.sim.log"
    seconds = run([binary, "+test=workload", f"+period_ns={ACQ_PERIOD_NS}", f"+dump_file={raw}",
                   f"+dump_start_ns={start}", f"+dump_end_ns={end}"], log, args.timeout)
    dumped = re.search(r"^idle_power dumped ([\d.]+) to ([\d.]+) ns$", log.read_text(errors="replace"), flags=re.M)
    if not raw.exists() or not dumped:
        raise CheckError(f"no VCD for the {window} window; see {os.path.relpath(log)}")
    if float(dumped.group(2)) < end - 0.1:
        raise CheckError(f"the {window} dump ends at {dumped.group(2)} ns, before the window's end; "
                         f"see {os.path.relpath(log)}")
    changes = design_vcd(raw, vcd, end)
    raw.unlink()
    print(f"idle_power: {window} window dumped in {seconds:.0f} s, {changes} value changes")
    return changes


# power
def report_figures(log, report):
    text = Path(log).read_text(errors="replace")
    if "idle_power done" not in text:
        raise CheckError(f"the power script did not finish; see {os.path.relpath(log)}")
    errors = [line for line in text.splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    if errors:
        raise CheckError(f"{errors[0]}; see {os.path.relpath(log)}")

    figures = {}
    annotated = re.search(r"^vcd\s+(\d+)", text, flags=re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, flags=re.M)
    if not annotated or not unannotated:
        raise CheckError(f"no activity annotation report; see {os.path.relpath(log)}")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    figures["annotated_pct"] = 100.0 * int(annotated.group(1)) / max(pins, 1)
    figures["pins"] = pins

    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        found = re.search(rf"^{group}\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)", text, flags=re.M)
        if not found:
            raise CheckError(f"no {group} row in report_power; see {os.path.relpath(log)}")
        figures[group.lower()] = float(found.group(4)) * 1e3

    sram_block = re.search(r"idle_power sram_begin(.*?)idle_power sram_end", text, flags=re.S)
    srams = re.search(r"^idle_power srams (\d+)", text, flags=re.M)
    if not sram_block or not srams or int(srams.group(1)) != 8:
        raise CheckError(f"the eight SRAMs were not found; see {os.path.relpath(log)}")
    sram_rows = instance_rows(sram_block.group(1))
    if len(sram_rows) != 8:
        raise CheckError(f"report_power gave {len(sram_rows)} SRAM rows, not 8; see {os.path.relpath(log)}")
    figures["sram"] = sum(row[1] for row in sram_rows)
    figures["cells"] = figures["total"] - figures["sram"]
    figures["instances"] = instance_rows(Path(report).read_text(errors="replace"))
    if not figures["instances"]:
        raise CheckError(f"no instance rows in {os.path.relpath(report)}")
    return figures


def instance_rows(text):
    """(name, total mW) from report_power -instances, whose columns end with total and name."""
    rows = []
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 5 and re.fullmatch(r"[-\d.eE+]+", fields[3]):
            try:
                rows.append((fields[4], float(fields[3]) * 1e3))
            except ValueError:
                continue
    return rows


def unit_of(name):
    name = name.replace("\\", "")
    for separator in ("/", "."):
        if separator in name:
            return name.split(separator)[0]
    return "(top level)"


def breakdown(figures, count):
    units = {}
    for name, power in figures["instances"]:
        units[unit_of(name)] = units.get(unit_of(name), 0.0) + power
    lines = ["  by unit (mW):"]
    for unit, power in sorted(units.items(), key=lambda item: -item[1])[:count]:
        lines.append(f"    {unit:<24} {power:10.4f}")
    lines.append("  highest instances (mW):")
    for name, power in sorted(figures["instances"], key=lambda item: -item[1])[:count]:
        lines.append(f"    {name:<60} {power:10.4f}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="gate-level netlist (default: sign-off's final netlist)")
    parser.add_argument("--spef", help="parasitics at the typical corner (default: sign-off's, with its netlist)")
    parser.add_argument("--reuse-dumps", action="store_true",
                        help="take workload.log and the window VCDs already in --out, and rerun only the power analysis")
    parser.add_argument("--out", default=str(ROOT / "build" / "own" / "idle_power"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds for each tool run")
    parser.add_argument("--top", type=int, default=15, help="rows in the idle breakdown")
    args = parser.parse_args()
    started = time.monotonic()

    try:
        figures = measure(args)
    except CheckError as problem:
        print(f"idle_power: FAIL, {problem}")
        print("IDLE_POWER FAIL")
        return 1
    except Exception as problem:
        print(f"idle_power: FAIL, the script stopped: {type(problem).__name__}: {problem}")
        print("IDLE_POWER FAIL")
        return 1

    ratio = 100.0 * figures["idle"]["cells"] / figures["load"]["cells"]
    print(f"FIGURE idle_power_mw {figures['idle']['cells']:.4f}")
    print(f"FIGURE load_power_mw {figures['load']['cells']:.4f}")
    print(f"FIGURE idle_ratio_pct {ratio:.2f}")
    verdict = "PASS" if ratio <= RATIO_LIMIT_PCT else "FAIL"
    print(f"idle_power: {ratio:.2f}% of full load against {RATIO_LIMIT_PCT:.0f}%, "
          f"{time.monotonic() - started:.0f} s in all")
    print(f"IDLE_POWER {verdict}" + ("" if args.parasitics else " (no parasitics, an estimate)"))
    return 0 if verdict == "PASS" else 1


def measure(args):
    out_dir = Path(os.path.abspath(args.out))
    out_dir.mkdir(parents=True, exist_ok=True)
    if not 1 <= args.threads <= 4:
        raise CheckError("use 1 to 4 threads")

    # tools and files
    sta = shutil.which("sta") or shutil.which("openroad")
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    if sta is None:
        raise CheckError("neither sta nor openroad found")
    kit = kit_paths()
    for path in list(kit.values()) + BENCH_FILES + [SDC, TCL]:
        if not path.exists():
            raise CheckError(f"{path} is missing")

    netlist = Path(args.netlist).absolute() if args.netlist else FINAL_NETLIST
    if not netlist.exists():
        raise CheckError(f"no netlist at {os.path.relpath(netlist)}")
    spef = Path(args.spef).absolute() if args.spef else None
    if spef is None and netlist == FINAL_NETLIST:
        found = sorted((SIGNOFF_OUT / "parasitics").glob(f"*{CORNER}*.spef"))
        if not found:
            raise CheckError(f"no {CORNER} parasitics under {os.path.relpath(SIGNOFF_OUT / 'parasitics')}")
        spef = found[0]
    if spef is not None and not spef.exists():
        raise CheckError(f"no SPEF at {os.path.relpath(spef)}")
    args.parasitics = spef is not None
    print(f"idle_power: netlist {os.path.relpath(netlist)}, "
          f"{'parasitics ' + os.path.relpath(spef) if spef else 'no parasitics (wire load only, an estimate)'}")

    # workload on the netlist, then one dump per window
    run_log = out_dir / "workload.log"
    if args.reuse_dumps:
        if not run_log.exists():
            raise CheckError(f"no workload log at {os.path.relpath(run_log)}")
        windows = workload_windows(run_log)
        print("idle_power: dumps reused; "
              + ", ".join(f"{window} {start:.1f} to {end:.1f} ns" for window, (start, end) in windows.items()))
    else:
        binary, _ = build_bench(netlist, kit, out_dir, args)
        seconds = run([binary, "+test=workload", f"+period_ns={ACQ_PERIOD_NS}"], run_log, args.timeout)
        windows = workload_windows(run_log)
        print(f"idle_power: workload passed in {seconds:.0f} s; "
              + ", ".join(f"{window} {start:.1f} to {end:.1f} ns" for window, (start, end) in windows.items()))

    figures = {}
    for window, (start, end) in windows.items():
        vcd = out_dir / f"{window}.vcd"
        if args.reuse_dumps:
            if not vcd.exists():
                raise CheckError(f"no VCD for the {window} window at {os.path.relpath(vcd)}")
            changes = count_changes(vcd)
        else:
            changes = dump_window(binary, window, start, end, out_dir, args)

        report = out_dir / f"{window}.instances.rpt"
        log = out_dir / f"{window}.sta.log"
        env = dict(os.environ, NETLIST=str(netlist), CELL_LIB=str(kit["cell_lib"]), SRAM_LIB=str(kit["sram_lib"]),
                   SDC=str(SDC), VCD=str(vcd), SCOPE="dut", REPORT=str(report), SPEF=str(spef or ""))
        command = [sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", TCL]
        try:
            seconds = run(command, log, args.timeout, env=env)
            figures[window] = report_figures(log, report)
        except CheckError as problem:
            raise CheckError(f"no power report for the {window} window: {problem}")
        figures[window]["changes"] = changes
        result = figures[window]
        print(f"idle_power: {window} window in {seconds:.0f} s of power analysis: "
              f"total {result['total']:.4f} mW, SRAMs {result['sram']:.4f} mW, "
              f"standard cells {result['cells']:.4f} mW (sequential {result['sequential']:.4f}, "
              f"combinational {result['combinational']:.4f}, clock {result['clock']:.4f}), "
              f"activity on {result['annotated_pct']:.1f}% of {result['pins']} pins")

    for window in WINDOWS:
        if figures[window]["annotated_pct"] < ANNOTATION_LIMIT_PCT:
            raise CheckError(f"the {window} window annotates {figures[window]['annotated_pct']:.1f}% of pins, "
                             f"under {ANNOTATION_LIMIT_PCT:.0f}%")
        if figures[window]["changes"] == 0 or figures[window]["cells"] <= 0.0:
            raise CheckError(f"the {window} window has no activity")

    print("idle_power: idle window")
    print(breakdown(figures["idle"], args.top))
    return figures


if __name__ == "__main__":
    sys.exit(main())
