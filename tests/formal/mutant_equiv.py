#!/usr/bin/env python3
"""Sequential equivalence of surviving mutants against the RTL, with Yosys and ABC."""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
FORMAL = ROOT / "tests" / "formal"

# Scope of a check: the top it is made at, its clocks (tied high, because
# every flop then loads only when its own gated clock net is high), its
# resets (asserted in the first cycle only), pins tied for functional mode,
# and modules cut out of it.
SCOPES = {
    "acq_gcor": {
        "clocks": ["clk"],
        "resets": ["rst_n"],
        "ties": {},
        "cut": [],
    },
    "acq_apb_regs": {
        "clocks": ["pclk"],
        "resets": ["rst_n"],
        "ties": {},
        "cut": [],
    },
    "hopeite_acq": {
        "clocks": ["acq_clk", "pclk"],
        "resets": ["acq_rst_n", "presetn"],
        "ties": {"scan_en": 0, "scan_mode": 0},
        "cut": ["acq_apb_regs"],
    },
}

# Each mutant is one text change in a copy of one RTL file.
MUTANTS = {
    "draw17": {
        "scope": "hopeite_acq",
        "free": ["u_hyp.trk_rd_data"],
        # Every search clock edge reloads the register, and the tracking
        # controller reads it only after a written flag, which needs one.
        "lemmas": [
            "gold.u_hyp.trk_rd_data == gate.u_hyp.trk_rd_data"
            " || (gold.u_hyp.trk_written == 2'd0 && gold.u_trk.written_pend == 2'd0"
            " && !gold.u_trk.late_read && !gold.u_trk.r1_valid)",
        ],
        "engine": "kind2",
        "file": "acq_hyp.sv",
        "old": "      trk_rd_data <= '0;\n      trk_written <= '0;\n",
        "new": "      trk_written <= '0;\n",
    },
    "draw25": {
        "scope": "hopeite_acq",
        "free": ["u_win.win_offset"],
        # the offset is loaded by the start that begins every search
        "lemmas": [
            "gold.u_win.win_offset == gate.u_win.win_offset"
            " || (!gold.u_seq.search_busy && !gold.u_seq.in_offset && !gold.u_seq.win_enable)",
        ],
        "engine": "kind2",
        "file": "acq_win.sv",
        "old": "      win_ready <= 1'b0;\n      win_offset <= '0;\n    end else if (cmd_search_start) begin\n",
        "new": "      win_ready <= 1'b0;\n    end else if (cmd_search_start) begin\n",
    },
    "draw27": {
        "scope": "acq_gcor",
        "free": ["metric_q", "better"],
        "engine": "kind20",
        "file": "acq_gcor.sv",
        "old": "    end else if (start_q) begin\n      metric_q <= energy;\n",
        "new": "    end else if (!start_q) begin\n      metric_q <= energy;\n",
    },
    "draw32": {
        "scope": "hopeite_acq",
        # The compare also matches MUL_A, where every tap that the sample
        # needs is still held, so nothing is requested. The lengths follow
        # the engine's copy of what the correlator saw, and a length change
        # always comes with a clear.
        "lemmas": [
            "gold.u_gcor.length_n == (13'd1024 << gold.u_apb_engine.n_seen)",
            "gold.u_gcor.length_g == (13'd32 << ({1'b0, gold.u_apb_engine.n_seen} + {1'b0, gold.u_apb_engine.g_seen}))",
            "!gold.u_gcor.gcor_req || gold.u_gcor.state == 3'd1",
            "(gold.u_gcor.state != 3'd2 && gold.u_gcor.state != 3'd3)"
            " || ((!gold.u_gcor.need_new || (gold.u_gcor.tap_have[0]"
            " && gold.{u_gcor.tap_tag[0]} == ((gold.u_gcor.sample_addr_q - gold.u_gcor.length_n) >> 2)))"
            " && (!gold.u_gcor.need_old || (gold.u_gcor.tap_have[1]"
            " && gold.{u_gcor.tap_tag[1]} == ((gold.u_gcor.sample_addr_q - gold.u_gcor.length_g) >> 2)))"
            " && (!gold.u_gcor.need_old || (gold.u_gcor.tap_have[2]"
            " && gold.{u_gcor.tap_tag[2]} == ((gold.u_gcor.sample_addr_q - gold.u_gcor.length_g - gold.u_gcor.length_n) >> 2))))",
        ],
        "engine": "kind2",
        "file": "acq_gcor.sv",
        "old": "        if (state == FETCH && !flushing && !clear) begin\n",
        "new": "        if ({state[2], 1'b0, state[0]} == FETCH && !flushing && !clear) begin\n",
    },
    # word 0 is decoded as a read-only register as well
    "draw112": {
        "scope": "acq_apb_regs",
        "engine": "kind2",
        "file": "acq_apb_regs.sv",
        "old": "assign is_config = (word >= 10'h001) && (word <= 10'h012);",
        "new": "assign is_config = (word >= 10'h000) && (word <= 10'h012);",
    },
    "draw103": {
        "scope": "hopeite_acq",
        "free": ["u_trk.r1_valid", "u_trk.u_valid", "u_trk.load_seen", "u_clk.idle_q"],
        "lemmas": [
            # A stale r1_valid meets the tracking group only before its
            # clock has run since reset, with every operand of the step at
            # its reset value and no tracking entry written or on its way.
            "gold.u_trk.r1_valid == gate.u_trk.r1_valid"
            " || ((gold.u_clk.state == 2'd2 || gold.u_clk.state == 2'd3)"
            " && !gold.u_trk.late_read && !gold.u_trk.r1_valid && !gold.u_trk.u_valid && !gate.u_trk.u_valid"
            " && !gold.u_trk.r1_symbol && !gold.u_trk.read_path && !gold.u_trk.u_symbol && !gold.u_trk.u_path"
            " && !gold.u_trk.s_path && gold.u_trk.early_i == 16'd0 && gold.u_trk.early_q == 16'd0"
            " && gold.u_trk.early_energy == 17'd0 && gold.u_trk.late_energy == 17'd0"
            " && gold.u_trk.sum_p_i == 17'd0 && gold.u_trk.sum_p_q == 17'd0 && gold.u_trk.phase_error == 2'd0"
            " && gold.u_trk.symbol_metric == 16'd0 && gold.u_trk.phase_now == 16'd0 && gold.u_trk.freq_now == 16'd0"
            " && gold.u_trk.dll_now == 8'd0 && gold.u_trk.dll_plus == 8'd1 && gold.u_trk.dll_minus == 8'hFF"
            " && gold.{u_trk.phase[0]} == 16'd0 && gold.{u_trk.freq[0]} == 16'd0 && gold.{u_trk.dll[0]} == 8'd0"
            " && gold.u_trk.ended == 2'd0 && gold.u_trk.in_flight == 2'd0 && gold.u_trk.written_pend == 2'd0"
            " && gold.u_hyp.trk_rd_data == 32'd0 && gold.u_hyp.trk_written == 2'd0"
            + "".join(f" && gold.{{u_hyp.entry[{entry}]}} == 32'd0" for entry in range(12, 16))
            + "".join(f" && !gold.{{u_seq.pending_{path}[{copy}:{copy}]}}" for path in ("sat", "ter") for copy in range(2))
            + "".join(f" && !gold.u_sin.u_{path}.live_valid" for path in ("sat", "ter"))
            + "".join(f" && !gold.{{u_sin.u_{path}.live_valid_copies[{copy}:{copy}]}}" for path in ("sat", "ter") for copy in range(2))
            + "".join(f" && !gold.{{u_lane{lane}.track_select[{copy}:{copy}]}}" for lane in range(4) for copy in range(9))
            + "".join(f" && !(gold.u_lane{lane}.correlate_valid && gold.u_lane{lane}.correlate_entry == 4'd{12 + lane})"
                      f" && !(gold.u_lane{lane}.rotate_valid && gold.u_lane{lane}.rotate_entry == 4'd{12 + lane})"
                      f" && !(gold.u_lane{lane}.add_valid && gold.u_lane{lane}.add_entry == 4'd{12 + lane})"
                      for lane in range(4))
            + ")",
            # The extra step then leaves path 0 as it is, unless a load at
            # the edge that took its operands drops it.
            "gold.u_trk.u_valid == gate.u_trk.u_valid"
            " || (!gold.u_trk.u_valid && gold.u_clk.state != 2'd1"
            " && !gold.u_trk.r1_valid && !gate.u_trk.r1_valid"
            " && !gold.u_trk.u_symbol && !gold.u_trk.u_path && !gold.u_trk.s_path && gold.u_trk.phase_error == 2'd0"
            " && gold.u_trk.sum_p_i == 17'd0 && gold.u_trk.sum_p_q == 17'd0 && gold.u_trk.symbol_metric == 16'd0"
            " && gold.u_trk.late_energy == 17'd0 && gold.u_trk.early_energy == 17'd0 && !gold.u_trk.ended[0]"
            " && (gate.u_trk.load_seen || (gold.{u_trk.phase[0]} == gold.u_trk.phase_now"
            " && gold.u_trk.freq_now == 16'd0 && gold.{u_trk.freq[0]} == 16'd0"
            " && gold.{u_trk.dll[0]} == gold.u_trk.dll_now)))",
            # load_seen is read only beside u_valid
            "gold.u_trk.load_seen == gate.u_trk.load_seen || !gold.u_trk.u_valid",
            # idle_q counts only in STOPPING, one cycle after it is entered
            "gold.u_clk.idle_q == gate.u_clk.idle_q || !gold.u_clk.stopping_q",
            "gold.u_clk.gate_open == (gold.u_clk.state != 2'd2)",
        ],
        "engine": "kind2",
        "file": "acq_trk.sv",
        "old": "      r1_valid <= 1'b0;\n      r1_symbol <= 1'b0;\n",
        "new": "      r1_symbol <= 1'b0;\n",
    },
    "draw108": {
        "scope": "hopeite_acq",
        "free": ["u_gcor.tap_tag[0]", "u_gcor.tap_tag[1]", "u_gcor.tap_tag[2]"],
        # A tag can differ only while its request waits, or while its tap is
        # neither held nor pending.
        "lemmas": [
            f"gold.{{u_gcor.tap_tag[{tap}]}} == gate.{{u_gcor.tap_tag[{tap}]}}"
            f" || (gold.u_gcor.gcor_req && gold.u_gcor.req_tap == 2'd{tap})"
            f" || (!gold.u_gcor.tap_have[{tap}] && !gold.u_gcor.tap_pend[{tap}])"
            for tap in range(3)
        ] + [
            # reads in flight, as the ring's tag pipeline and the pending taps count them
            "gold.u_gcor.req_tap != 2'd3",
            # the gates close only with no read of the correlator's requested or in flight
            "gold.u_clk.gate_open || (!gold.u_gcor.gcor_req && gold.u_gcor.inflight == 2'd0)",
            "!gold.u_gcor.gcor_req || gold.u_gcor.state == 3'd1",
            # without a request, the last granted tap holds the address
            "gold.u_gcor.gcor_req"
            " || (gold.u_gcor.req_tap == 2'd0 ? gold.{u_gcor.tap_tag[0]}"
            " : gold.u_gcor.req_tap == 2'd1 ? gold.{u_gcor.tap_tag[1]} : gold.{u_gcor.tap_tag[2]}) == gold.u_gcor.gcor_addr"
            " || (!gold.u_gcor.tap_have[gold.u_gcor.req_tap] && !gold.u_gcor.tap_pend[gold.u_gcor.req_tap])",
            "!(gold.u_gcor.gcor_req && gold.u_gcor.tap_pend[gold.u_gcor.req_tap])",
            "gold.u_gcor.inflight == gold.u_ring.tag_p1[0] + gold.u_ring.tag_p2[0] + gold.u_ring.tag_p3[0]",
            "gold.u_gcor.flushing"
            " ? !gold.u_gcor.gcor_req && gold.u_gcor.tap_have == 3'd0 && gold.u_gcor.tap_pend == 3'd0"
            " : gold.u_gcor.tap_pend[0] + gold.u_gcor.tap_pend[1] + gold.u_gcor.tap_pend[2] == gold.u_gcor.inflight",
        ],
        "engine": "kind2",
        "file": "acq_gcor.sv",
        "old": "      if (gcor_gnt) begin\n        tap_tag[req_tap] <= gcor_addr;\n",
        "new": "      tap_tag[req_tap] <= gcor_addr;\n      if (gcor_gnt) begin\n",
    },
    "draw110": {
        "scope": "hopeite_acq",
        "free": ["u_lane3.rotate_valid", "u_lane3.add_valid", "u_lane3.add_sum_i", "u_lane3.add_carry_i",
                 "u_lane3.add_sum_q", "u_lane3.add_carry_q", "u_hyp.lane_rd_data[127:96]"],
        # A stale rotate_valid can only meet lane 3 as the reset left it, and
        # makes one write to entry 0, which lane 3 does not own. That write
        # reaches only lane 3's read register, before any add can use it.
        "lemmas": [
            "gold.u_lane3.rotate_valid == gate.u_lane3.rotate_valid"
            " || (!gold.u_lane3.correlate_valid && !gold.u_lane3.rotate_valid && !gold.u_lane3.add_valid"
            " && !gate.u_lane3.add_valid && gold.u_lane3.rotate_entry == 4'd0 && !gold.u_lane3.rotate_load"
            " && gold.u_lane3.add_entry == 4'd0 && !gold.u_lane3.add_load"
            " && gold.u_lane3.add_sum_i == gate.u_lane3.add_sum_i && gold.u_lane3.add_carry_i == gate.u_lane3.add_carry_i"
            " && gold.u_lane3.add_sum_q == gate.u_lane3.add_sum_q && gold.u_lane3.add_carry_q == gate.u_lane3.add_carry_q"
            " && gold.{u_hyp.lane_rd_data[127:96]} == gate.{u_hyp.lane_rd_data[127:96]})",
            "(gold.u_lane3.add_valid == gate.u_lane3.add_valid"
            " && gold.u_lane3.add_sum_i == gate.u_lane3.add_sum_i && gold.u_lane3.add_carry_i == gate.u_lane3.add_carry_i"
            " && gold.u_lane3.add_sum_q == gate.u_lane3.add_sum_q && gold.u_lane3.add_carry_q == gate.u_lane3.add_carry_q)"
            " || (!gold.u_lane3.add_valid && gold.u_lane3.add_entry == 4'd0 && !gold.u_lane3.add_load"
            " && (!gate.u_lane3.add_valid || (!gold.u_lane3.rotate_valid && gold.u_lane3.rotate_entry == 4'd0)))",
            "gold.{u_hyp.lane_rd_data[127:96]} == gate.{u_hyp.lane_rd_data[127:96]}"
            " || (!gold.u_lane3.add_valid && !gate.u_lane3.add_valid)",
            # the scheduler's result stages run beside lane 3's pipeline
            "!gold.u_seq.stage_result[0] || gold.u_seq.issue_search",
            "!gold.u_seq.stage_result[1] || gold.u_lane3.correlate_valid",
            "!gold.u_seq.stage_result[2] || gold.u_lane3.rotate_valid",
            "!gold.u_seq.stage_result[3] || gold.u_lane3.add_valid",
        ],
        "engine": "pdr",
        "file": "acq_lane.sv",
        "old": "      rotate_valid <= 1'b0;\n      rotate_load <= 1'b0;\n",
        # lane 3 alone, as in the draw
        "new": "      if (LANE != 3) begin\n        rotate_valid <= 1'b0;\n      end\n      rotate_load <= 1'b0;\n",
    },
}

# self-tests: changes that a port shows, which the check must refuse
SELFTESTS = {
    "selftest_gcor_reset": {
        "scope": "acq_gcor",
        "free": ["gcor_blocks"],
        "file": "acq_gcor.sv",
        "old": "      gcor_blocks <= '0;\n      gcor_valid_now <= 1'b0;\n      gcor_published <= 1'b0;\n      irq_gcor_block <= 1'b0;\n    end else begin\n",
        "new": "      gcor_valid_now <= 1'b0;\n      gcor_published <= 1'b0;\n      irq_gcor_block <= 1'b0;\n    end else begin\n",
        "engine": "kind20",
    },
    # seen at gcor_idle only in the cycle after a sum, eight or more cycles after a sample
    "selftest_gcor_idle": {
        "scope": "acq_gcor",
        "file": "acq_gcor.sv",
        "old": "(inflight == 2'd0) & ~start_q & ~cordic_busy;",
        "new": "(inflight == 2'd0) & ~cordic_busy;",
        "engine": "kind20",
    },
    # seen only through a read of SEARCH_DONE
    "selftest_top_reset": {
        "scope": "hopeite_acq",
        "free": ["u_seq.search_done_count"],
        "file": "acq_seq.sv",
        "old": "      irq_search_done <= 1'b0;\n      search_done_count <= '0;\n",
        "new": "      irq_search_done <= 1'b0;\n",
        "engine": "kind2+12",
    },
    # word 0x013 accepted as a configuration register
    "selftest_regs_decode": {
        "scope": "acq_apb_regs",
        "file": "acq_apb_regs.sv",
        "old": "assign is_config = (word >= 10'h001) && (word <= 10'h012);",
        "new": "assign is_config = (word >= 10'h001) && (word <= 10'h013);",
        "engine": "kind2+4",
    },
    # a flop without reset, seen at its port only after a commit
    "selftest_regs_hold": {
        "scope": "acq_apb_regs",
        "file": "acq_apb_regs.sv",
        "old": "      hold_command <= pwdata[13:0];\n",
        "new": "      hold_command <= {pwdata[13:1], 1'b0};\n",
        "engine": "kind2+12",
    },
    # the draw 25 copy with an invariant that its offset never differs
    "selftest_top_lemma": {
        "scope": "hopeite_acq",
        "free": ["u_win.win_offset"],
        "file": "acq_win.sv",
        "old": "      win_ready <= 1'b0;\n      win_offset <= '0;\n    end else if (cmd_search_start) begin\n",
        "new": "      win_ready <= 1'b0;\n    end else if (cmd_search_start) begin\n",
        "lemmas": [
            "gold.u_win.win_offset == gate.u_win.win_offset",
        ],
        "engine": "kind2",
    },
}

# proven by this script (testbench notes, Equivalence checks)
PROVEN = ["draw17", "draw25", "draw27", "draw32", "draw103", "draw108", "draw110", "draw112"]

FLOPS = ["$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce"]


def rtl_files():
    design = json.loads((ROOT / "design.json").read_text())
    return [ROOT / name for name in design["files"]]


def mutate(mutant, out):
    """Copies the RTL into out/rtl and applies the mutant's change to its file."""
    rtl = out / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    rtl.mkdir(parents=True)
    for path in rtl_files():
        shutil.copy(path, rtl / path.name)
    target = rtl / mutant["file"]
    text = target.read_text()
    found = text.count(mutant["old"])
    if found != 1:
        raise RuntimeError(f"the text to change occurs {found} times in {mutant['file']}")
    target.write_text(text.replace(mutant["old"], mutant["new"]))
    return rtl


def yosys(script, log, timeout=None):
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), str(script)], stdout=subprocess.DEVNULL,
                                stderr=subprocess.DEVNULL, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"yosys timed out, see {log}")
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed, see {log}")


def elaborate(rtl, scope, name, out):
    """Reads one copy of the RTL at the scope's top and writes it as module name."""
    setup = SCOPES[scope]
    # The kit's clock gate is replaced by its function, and the SRAM macro is
    # a black box whose pins are cut out below.
    files = [str(rtl / path.name) for path in rtl_files() if path.name != "acq_clock_gate.sv"]
    files.append(str(FORMAL / "acq_clock_gate.sv"))
    blackboxes = " ".join(f"--blackboxed-module {module}" for module in setup["cut"])
    script = out / f"{name}.ys"
    script.write_text("\n".join([
        f"read_verilog -lib {FORMAL / 'sram_macro.v'}",
        f"read_slang --top {scope} {blackboxes} -j 1 --single-unit --ignore-timing --ignore-assertions {' '.join(files)}",
        f"hierarchy -top {scope}",
        "proc",
        "memory",
        "opt_clean",
        f"rename {scope} {name}",
        f"write_rtlil {out / (name + '_raw.il')}",
    ]) + "\n")
    yosys(script, out / f"{name}_elab.log")


def prepare(source, target, role, free, observe):
    """Rewrites the flops of one copy for the check and returns their names and widths.

    Every flop loads only while its clock net is high (D becomes CLK ? D : Q),
    so with the root clocks tied high a flop behind a root gate loads exactly
    in the cycles in which the gate passes an edge. Every flop's value is
    brought out as a port (flop$NAME). In the gate copy, each flop that is not
    free is read through an input (speculate$NAME) that the top drives from
    the same flop of the gold copy, while its own value is still compared.
    """
    lines = source.read_text().split("\n")
    result = []
    added = []
    flops = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^  cell (\S+) (\S+)$", line)
        if line.startswith("module "):
            head = len(result) + 1
        if line == "end" and added:
            wires = [text for text in added if text.startswith(("  wire ", "  attribute "))]
            result[head:head] = wires
            result.extend(text for text in added if not text.startswith(("  wire ", "  attribute ")))
            added = []
        if not match or match.group(1) not in FLOPS:
            if match and ("ff" in match.group(1) or "latch" in match.group(1)):
                raise RuntimeError(f"unexpected storage cell {match.group(1)}")
            result.append(line)
            index += 1
            continue
        block = []
        while lines[index] != "  end":
            block.append(lines[index])
            index += 1
        block.append(lines[index])
        index += 1
        parameters = dict(re.findall(r"^    parameter \\(\S+) (.*)$", "\n".join(block), re.M))
        connections = dict(re.findall(r"^    connect \\(\S+) (.*)$", "\n".join(block), re.M))
        if parameters.get("CLK_POLARITY", "1") != "1":
            raise RuntimeError(f"flop on a falling edge: {line}")
        name = match.group(2)
        if not name.startswith("$driver$"):
            raise RuntimeError(f"flop without a variable name: {name}")
        name = name[len("$driver$"):]
        width = int(parameters["WIDTH"])
        flops[name] = width
        count = len(flops)
        own = f"\\flop${name}"

        # A flop with a reset starts at 0 in both copies, which the reset in
        # the first cycle overrides, so that the copies start out equal. A
        # flop without one starts at a free value, the same in both copies
        # unless the flop is free: the gate copy shows the gold copy's value
        # in the first cycle, and its hold mux takes that value from then on.
        stored = own
        if match.group(1) in ("$adff", "$adffe", "$aldff", "$aldffe"):
            added.append(f"  attribute \\init {width}'{'0' * width}")
        elif role == "gate" and name not in free:
            # with an enable the flop would keep its own first value
            if "EN" in connections:
                raise RuntimeError(f"flop without reset and with an enable: {name}")
            stored = f"$stored${count}"
            added.append(f"  wire width {width} {stored}")
            if not any(text.startswith("  wire width 1 input 400000 ") for text in added):
                added.append("  wire width 1 input 400000 \\initial")
            added += [
                f"  cell $mux $initialmux${count}",
                f"    parameter \\WIDTH {width}",
                f"    connect \\A {stored}",
                f"    connect \\B \\speculate${name}",
                f"    connect \\S \\initial",
                f"    connect \\Y {own}",
                "  end",
            ]
        added.append(f"  wire width {width} output {100000 + count} {own}")
        if role == "gate" and name not in free:
            added.append(f"  wire width {width} input {200000 + count} \\speculate${name}")
            added.append(f"  connect {connections['Q']} \\speculate${name}")
        else:
            added.append(f"  connect {connections['Q']} {own}")
        added += [
            f"  wire width {width} $hold${count}",
            f"  cell $mux $holdmux${count}",
            f"    parameter \\WIDTH {width}",
            f"    connect \\A {connections['Q']}",
            f"    connect \\B {connections['D']}",
            f"    connect \\S {connections['CLK']}",
            f"    connect \\Y $hold${count}",
            "  end",
        ]
        for text in block:
            if text.startswith("    connect \\D "):
                text = f"    connect \\D $hold${count}"
            elif text.startswith("    connect \\Q "):
                text = f"    connect \\Q {stored}"
            result.append(text)
    # internal nets that the invariants name
    ports = [f"  wire width {width} output {300000 + count} \\observe${name}" for count, (name, width) in enumerate(observe)]
    connects = [f"  connect \\observe${name} \\{name}" for name, width in observe]
    head = result.index(f"module \\{role}")
    result[head + 1:head + 1] = ports
    end = result.index("end", head)
    result[end:end] = connects
    text = "\n".join(result)
    if role == "gate":
        modules = re.findall(r"(?:^attribute [^\n]*\n)*^module .*?^end\n", text, flags=re.M | re.S)
        for module in modules:
            if "attribute \\blackbox 1\n" in module:
                text = text.replace(module, "")
    target.write_text(text)
    return flops


def ports(path, module):
    """Ports of one module of an RTLIL file as (direction, width, name)."""
    found = []
    text = path.read_text()
    text = text[text.index(f"module \\{module}\n"):]
    text = text[:text.index("\nend\n")]
    for match in re.finditer(r"^  wire (?:width (\d+) )?(input|output) \d+ \\(\S+)$", text, re.M):
        found.append((match.group(2), int(match.group(1) or 1), match.group(3)))
    return found


def escape(name):
    return f"\\{name} "


def wrapper(scope, mutant, design, target):
    """Top of the check: shared inputs, root clocks high, functional pins tied,
    resets in the first cycle, and one output that rises on any difference."""
    setup = SCOPES[scope]
    gold = ports(design, "gold")
    gate = {name: (direction, width) for direction, width, name in ports(design, "gate")}
    declarations = []
    wires = []
    gold_connections = []
    gate_connections = []
    compares = []
    for direction, width, name in gold:
        if direction == "output":
            wires.append(f"  wire [{width - 1}:0] {escape('gold.' + name)};")
            wires.append(f"  wire [{width - 1}:0] {escape('gate.' + name)};")
            gold_connections.append(f"    .{escape(name)}({escape('gold.' + name)})")
            gate_connections.append(f"    .{escape(name)}({escape('gate.' + name)})")
            flop = name[len("flop$"):] if name.startswith("flop$") else None
            if name.startswith("observe$"):
                continue
            if flop is None or flop not in mutant.get("free", []):
                compares.append(f"({escape('gold.' + name)} != {escape('gate.' + name)})")
            continue
        if name in setup["clocks"]:
            value = "1'b1"
        elif name in setup["ties"]:
            value = f"{width}'d{setup['ties'][name]}"
        elif name in setup["resets"]:
            declarations.append(f"  input wire {escape(name)}")
            value = f"({escape(name)} & started)"
        else:
            declarations.append(f"  input wire [{width - 1}:0] {escape(name)}")
            value = escape(name)
        gold_connections.append(f"    .{escape(name)}({value})")
        gate_connections.append(f"    .{escape(name)}({value})")
    for name, (direction, width) in gate.items():
        if name.startswith("speculate$"):
            gate_connections.append(f"    .{escape(name)}({escape('gold.flop$' + name[len('speculate$'):])})")
        elif name == "initial":
            gate_connections.append(f"    .{escape(name)}(!started)")
    declarations.append("  output wire differ")

    # invariants that explain a free flop, in terms of both copies' flops
    observed = [name for name, width in mutant.get("observe", [])]
    lemmas = []
    for lemma in mutant.get("lemmas", []):
        text = re.sub(r"\b(gold|gate)\.(\{[^}]*\}|[A-Za-z_][\w.]*)", lambda found: escape(
            f"{found.group(1)}.{'observe' if found.group(2) in observed else 'flop'}${found.group(2).strip('{}')}"),
            lemma)
        lemmas.append(f"!({text})")
    lines = ["module formal_top ("]
    lines.append(",\n".join(declarations))
    lines += [");", "  reg started = 1'b0;", "  always @($global_clock) started <= 1'b1;"]
    lines += wires
    lines += ["  gold u_gold (", ",\n".join(gold_connections), "  );"]
    lines += ["  gate u_gate (", ",\n".join(gate_connections), "  );"]
    for number, lemma in enumerate(lemmas):
        lines.append(f"  wire lemma_{number}_broken = {lemma};")
    lines.append("  assign differ = " + "\n    | ".join(compares + [f"lemma_{number}_broken" for number in range(len(lemmas))]) + ";")
    lines.append("  wire agree = !differ;")
    lines.append("endmodule")
    target.write_text("\n".join(lines) + "\n")


def build(mutant, out):
    """Writes the AIGER miter of the RTL against the mutant, with one output that rises on a difference."""
    scope = mutant["scope"]
    rtl = mutate(mutant, out)
    elaborate(ROOT / "rtl", scope, "gold", out)
    elaborate(rtl, scope, "gate", out)
    free = set(mutant.get("free", []))
    observe = mutant.get("observe", [])
    flops = prepare(out / "gold_raw.il", out / "gold.il", "gold", free, observe)
    gate_flops = prepare(out / "gate_raw.il", out / "gate.il", "gate", free, observe)
    if set(flops) != set(gate_flops):
        raise RuntimeError(f"the copies differ in their flops: {sorted(set(flops) ^ set(gate_flops))}")
    unknown = free - set(flops)
    if unknown:
        raise RuntimeError(f"no such flop: {sorted(unknown)}")

    # Cut modules become inputs shared by both copies, and their inputs are
    # compared as outputs.
    cut = " ".join(f"{copy}/t:{module}" for copy in ("gold", "gate") for module in SCOPES[scope]["cut"] + ["RM_*"])
    script = out / "cut.ys"
    script.write_text("\n".join([
        f"read_rtlil {out / 'gold.il'}",
        f"read_rtlil {out / 'gate.il'}",
        f"expose -evert {cut}",
        f"write_rtlil {out / 'cut.il'}",
    ]) + "\n")
    yosys(script, out / "cut.log")
    wrapper(scope, mutant, out / "cut.il", out / "formal_top.v")

    script = out / "aiger.ys"
    script.write_text("\n".join([
        f"read_rtlil {out / 'cut.il'}",
        f"read_verilog -formal {out / 'formal_top.v'}",
        "hierarchy -top formal_top",
        "proc",
        "flatten",
        "async2sync",
        "formalff -clk2ff",
        "opt_expr -mux_undef",
        "opt_clean",
        "check -assert",
        "dffunmap",
        "techmap",
        "opt -fast -keepdc",
        "dffunmap",
        "simplemap",
        "aigmap",
        "setundef -zero",
        "opt_clean",
        "select -assert-none t:$_DLATCH*",
        "stat",
        f"write_aiger -zinit -map {out / 'miter.map'} {out / 'miter.aig'}",
    ]) + "\n")
    yosys(script, out / "aiger.log")

    script = out / "smt.ys"
    script.write_text("\n".join([
        f"read_rtlil {out / 'cut.il'}",
        f"read_verilog -formal {out / 'formal_top.v'}",
        "hierarchy -top formal_top",
        "proc",
        "flatten",
        "add -assert agree",
        "async2sync",
        "formalff -clk2ff",
        "opt_expr -mux_undef",
        "opt -fast -keepdc",
        "dffunmap",
        "setundef -zero",
        "opt_clean",
        f"write_smt2 {out / 'miter.smt2'}",
    ]) + "\n")
    yosys(script, out / "smt.log")
    return flops


def abc(out, engine, limit):
    """Runs one ABC engine on the miter. Returns 'proven', 'refused' or 'unproven'."""
    commands = {
        "dprove": f"dprove -v -T {limit}",
        "pdr": f"pdr -v -T {limit}",
    }
    script = f"read_aiger {(out / 'miter.aig').resolve()}; print_stats; strash; {commands[engine]}; print_stats"
    log = out / f"abc_{engine}.log"
    with log.open("w") as stream:
        try:
            result = subprocess.run(["yosys-abc", "-c", script], stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=limit + 120, cwd=out)
        except subprocess.TimeoutExpired:
            result = None
    text = log.read_text()
    if result is None or result.returncode != 0:
        return "unproven"
    if re.search(r"Networks are equivalent|Property proved|property is proved", text, re.I):
        return "proven"
    if re.search(r"asserted in frame|Networks are NOT EQUIVALENT|Counter-example", text, re.I):
        return "refused"
    return "unproven"


def smtbmc(out, depth, base, limit):
    """Base case of base steps from reset and induction over depth steps, with yices.
    Returns 'proven', 'refused' or 'unproven'."""
    verdicts = []
    for case, options in (("base", ["-t", str(base)]), ("induction", ["-i", "-t", str(depth)])):
        log = out / f"smtbmc_{case}.log"
        with log.open("w") as stream:
            try:
                result = subprocess.run(["yosys-smtbmc", "-s", "yices", *options,
                                         str(out / "miter.smt2")], stdout=stream, stderr=subprocess.STDOUT,
                                        timeout=limit)
            except subprocess.TimeoutExpired:
                result = None
        text = log.read_text()
        if result is None:
            return "unproven"
        if "Status: FAILED" in text:
            return "refused" if case == "base" else "unproven"
        if "Status: PASSED" not in text:
            return "unproven"
        verdicts.append(case)
    return "proven"


def check(name, mutant, out_root, engine, limit):
    out = out_root / name
    out.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    build(mutant, out)
    built = time.monotonic() - start
    if engine.startswith("kind"):
        depth, _, base = engine[len("kind"):].partition("+")
        verdict = smtbmc(out, int(depth), int(base or depth), limit)
    else:
        verdict = abc(out, engine, limit)
    return verdict, built, time.monotonic() - start - built


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="mutants to check (default: the proven ones)")
    parser.add_argument("--selftest", action="store_true", help="the check must refuse observable changes")
    parser.add_argument("--engine", default=None, help="pdr, dprove or kindN (k-induction over N steps)")
    parser.add_argument("--limit", type=int, default=1200, help="seconds for the engine")
    parser.add_argument("--out", default=str(ROOT / "build" / "mutant_equiv"))
    args = parser.parse_args()
    out_root = pathlib.Path(args.out)
    table = SELFTESTS if args.selftest else MUTANTS
    names = args.names or (list(SELFTESTS) if args.selftest else PROVEN)
    status = 0
    for name in names:
        try:
            engine = args.engine or table[name].get("engine", "pdr")
            verdict, built, solved = check(name, table[name], out_root, engine, args.limit)
        except RuntimeError as error:
            print(f"mutant_equiv {name}: FAIL, {error}")
            status = 1
            continue
        # a self-test passes when its copy is not proven equivalent
        passed = (verdict != "proven") if args.selftest else (verdict == "proven")
        outcome = "PASS" if passed else "FAIL"
        if not passed:
            status = 1
        print(f"mutant_equiv {name}: {outcome}, {verdict} ({engine}, build {built:.0f} s, engine {solved:.0f} s)")
    return status


if __name__ == "__main__":
    sys.exit(main())
