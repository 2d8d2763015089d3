#!/usr/bin/env python3
"""Scan shift check of a hopeite_acq netlist: chains traced, then shifted in Icarus.

Each chain is traced structurally, scan_in[i] -> SCD ... Q -> SCD ... ->
scan_out[i], through the buffers, delay cells and inverters that repair and
the clock tree add. Then the netlist runs with the kit's cell models
(scan_mode=1, scan_en=1, both clocks running) while a pseudo-random pattern
is shifted through every chain. A chain passes when scan_out[i] repeats
scan_in[i] delayed by exactly its traced length. No SRAM enable (A_MEN,
A_BIST_EN, A_BIST_MEN) may leave 0 during shift.

    scripts/scan_shift.py [NETLIST]        default: the sign-off's final.v
    scripts/scan_shift.py --selftest NETLIST

Exit 0 with a PASS line, or 1 with FAIL lines. --selftest runs the check on
bad inputs made from NETLIST (a missing netlist, one SCD connection swapped
between two chains) and passes only if the check fails on each.
"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(Path(__file__).resolve().parent))
from four_state import cell_models, kit_paths  # noqa: E402  (run-time copy of the kit's models)

FINAL_NETLIST = ROOT / "build" / "signoff" / "hopeite_acq" / "layout" / "final.v"
TOP = "hopeite_acq"
CHAINS = {i: ("acq_clk" if i < 8 else "pclk") for i in range(9)}
PERIODS_NS = {"acq_clk": 40.0, "pclk": 50.0}  # shift at 25 and 20 MHz
MARGIN = 200  # compared cycles beyond the longest chain of a clock
ENABLE_PINS = ("A_MEN", "A_BIST_EN", "A_BIST_MEN")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT", "Z"}
FOLLOW = re.compile(r"^sg13g2_(buf|dlygate|inv)")

TOKEN = re.compile(r"""
    (?P<esc>\\\S+)
  | (?P<num>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<id>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<str>"[^"]*")
  | (?P<punct>[()\[\]{},;.=:#])
  | (?P<skip>//[^\n]*|/\*.*?\*/|\s+)
""", re.S | re.X)


class Netlist:
    """A flat structural Verilog module: ports, instances, assigns."""

    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text(errors="replace")
        self.ports = {}       # name -> (direction, msb, lsb) or (direction, None, None)
        self.insts = {}       # name -> (cell, {pin: [net, ...]}, (start, end) in text)
        self.alias = {}
        self._parse()
        self.sinks = {}       # net -> [(inst, pin)]
        self.driver = {}      # net -> (inst, pin)
        for name, (cell, pins, _) in self.insts.items():
            for pin, nets in pins.items():
                for net in nets:
                    if net is None:
                        continue
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin)
                    else:
                        self.sinks.setdefault(net, []).append((name, pin))

    def find(self, net):
        while net in self.alias and self.alias[net] != net:
            net = self.alias[net]
        return net

    def _tokens(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "skip":
                continue
            value = match.group(kind)
            if kind == "esc":
                value = value[1:]
                kind = "id"
            yield kind, value, match.start(), match.end()

    def _parse(self):
        tokens = list(self._tokens())
        index = 0
        # module header
        while index < len(tokens) and tokens[index][1] != "module":
            index += 1
        if index == len(tokens):
            raise ValueError("no module")
        self.module = tokens[index + 1][1]
        while tokens[index][1] != ";":
            index += 1
        index += 1
        statement = []
        pending_assigns = []
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token[1] == "endmodule" and not statement:
                break
            statement.append(token)
            if token[1] == ";":
                self._statement(statement, pending_assigns)
                statement = []
        for left, right in pending_assigns:
            for a, b in zip(left, right):
                if a is None or b is None:
                    continue
                a, b = self.find(a), self.find(b)
                if a != b:
                    # keep port names as the representatives
                    if b in self.ports or re.sub(r"\[\d+\]$", "", b) in self.ports:
                        a, b = b, a
                    self.alias[b] = a
        for name, (cell, pins, span) in self.insts.items():
            for pin in pins:
                pins[pin] = [None if net is None else self.find(net) for net in pins[pin]]

    def _nets(self, tokens):
        """Nets of an expression, most significant first; constants are None."""
        nets = []
        index = 0
        while index < len(tokens):
            kind, value = tokens[index][0], tokens[index][1]
            if kind == "id":
                if index + 3 < len(tokens) + 1 and index + 1 < len(tokens) and tokens[index + 1][1] == "[":
                    close = index + 1
                    while tokens[close][1] != "]":
                        close += 1
                    inner = [t[1] for t in tokens[index + 2:close]]
                    if ":" in inner:
                        msb, lsb = int(inner[0]), int(inner[2])
                        step = -1 if msb >= lsb else 1
                        nets += [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
                    else:
                        nets.append(f"{value}[{inner[0]}]")
                    index = close + 1
                    continue
                if value in self.ports and self.ports[value][1] is not None:
                    _, msb, lsb = self.ports[value]
                    step = -1 if msb >= lsb else 1
                    nets += [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
                else:
                    nets.append(value)
            elif kind == "num":
                width = int(value.split("'")[0]) if "'" in value else 1
                nets += [None] * width
            index += 1
        return nets

    def _statement(self, tokens, assigns):
        head = tokens[0][1]
        if head in ("input", "output", "inout"):
            msb = lsb = None
            rest = tokens[1:-1]
            if rest and rest[0][1] == "[":
                msb, lsb = int(rest[1][1]), int(rest[3][1])
                rest = rest[5:]
            for token in rest:
                if token[0] == "id" and token[1] not in ("wire", "reg"):
                    self.ports[token[1]] = (head, msb, lsb)
            return
        if head in ("wire", "reg", "supply0", "supply1", "tri"):
            return
        if head == "assign":
            equal = next(i for i, t in enumerate(tokens) if t[1] == "=")
            assigns.append((self._nets(tokens[1:equal]), self._nets(tokens[equal + 1:-1])))
            return
        # cell instance: CELL [#(...)] NAME ( .PIN(expr), ... ) ;
        cell = head
        index = 1
        if tokens[index][1] == "#":
            depth = 0
            index += 1
            while True:
                if tokens[index][1] == "(":
                    depth += 1
                elif tokens[index][1] == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
                index += 1
        name = tokens[index][1]
        index += 2
        pins = {}
        while index < len(tokens) - 2:
            if tokens[index][1] == ".":
                pin = tokens[index + 1][1]
                depth = 0
                start = index + 2
                end = start
                while True:
                    if tokens[end][1] == "(":
                        depth += 1
                    elif tokens[end][1] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = self._nets(tokens[start + 1:end])
                index = end + 1
            else:
                index += 1
        self.insts[name] = (cell, pins, (tokens[0][2], tokens[-1][3]))

    # structure
    def pin(self, inst, pin):
        nets = self.insts[inst][1].get(pin) or [None]
        return nets[0]

    def follow(self, net):
        """SCD pins and scan_out ports reached from a net through buffers."""
        scd, ports, seen = [], [], set()
        queue = [(net, 0)]
        while queue:
            net, inverted = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                ports.append((net, inverted))
            for inst, pin in self.sinks.get(net, []):
                cell = self.insts[inst][0]
                kind = FOLLOW.match(cell)
                if pin == "SCD" and cell.startswith("sg13g2_sdf"):
                    scd.append((inst, inverted))
                elif kind:
                    out = self.pin(inst, "Y" if kind.group(1) == "inv" else "X")
                    queue.append((out, inverted ^ (kind.group(1) == "inv")))
        return scd, ports

    def source(self, net):
        """Input port behind a net, through buffers, inverters and clock gates."""
        for _ in range(64):
            if net is None:
                return "constant"
            if net in self.ports and self.ports[net][0] == "input":
                return net
            base = re.sub(r"\[\d+\]$", "", net)
            if base in self.ports and self.ports[base][0] == "input" and net != base:
                return net
            if net not in self.driver:
                return f"undriven {net}"
            inst, _ = self.driver[net]
            cell = self.insts[inst][0]
            if "lgcp" in cell:
                net = self.pin(inst, "CLK")
            elif FOLLOW.match(cell):
                net = self.pin(inst, "A")
            else:
                return f"{cell} {inst}"
        return "too deep"


def trace(netlist):
    """Chains by index: {'flops': [...], 'port': end port, 'inverted': 0/1,
    'clocks': set, 'faults': [...]}, and netlist-wide faults."""
    chains = {}
    on_chain = {}
    faults = []
    for index, clock in CHAINS.items():
        chain = {"flops": [], "port": None, "inverted": 0, "clocks": set(), "faults": []}
        chains[index] = chain
        net = netlist.find(f"scan_in[{index}]")
        last = f"scan_in[{index}]"
        while True:
            scd, ports = netlist.follow(net)
            targets = len(scd) + len(ports)
            if targets == 0:
                chain["faults"].append(f"chain {index} broken after {last} ({len(chain['flops'])} flops)")
                break
            if targets > 1:
                names = [inst for inst, _ in scd] + [port for port, _ in ports]
                chain["faults"].append(f"chain {index} forks after {last} to {', '.join(names[:3])}")
                break
            if ports:
                chain["port"], chain["inverted"] = ports[0]
                if chain["port"] != f"scan_out[{index}]":
                    chain["faults"].append(f"chain {index} ends on {chain['port']}, not scan_out[{index}]")
                break
            inst, inverted = scd[0]
            if inst in on_chain:
                chain["faults"].append(f"chain {index} reaches {inst} again (chain {on_chain[inst]})")
                break
            on_chain[inst] = index
            chain["flops"].append(inst)
            chain["inverted"] = inverted
            chain["clocks"].add(netlist.source(netlist.pin(inst, "CLK")))
            if netlist.source(netlist.pin(inst, "SCE")) != "scan_en":
                chain["faults"].append(f"chain {index}: {inst} SCE not from scan_en")
            last = inst
            net = netlist.pin(inst, "Q")
        if chain["clocks"] and chain["clocks"] != {clock}:
            chain["faults"].append(f"chain {index} clocked by {', '.join(sorted(chain['clocks']))}, want {clock}")
        if chain["inverted"]:
            chain["faults"].append(f"chain {index} reaches {chain['port']} inverted")
        faults += chain["faults"]
    scan = [name for name, (cell, _, _) in netlist.insts.items() if cell.startswith("sg13g2_sdf")]
    missing = [name for name in scan if name not in on_chain]
    if not scan:
        faults.append("no scan flops in the netlist")
    if missing:
        faults.append(f"{len(missing)} of {len(scan)} scan flops on no chain: {', '.join(missing[:3])}")
    return chains, faults


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def bench(netlist, lengths, out_dir, seed):
    """Testbench, patterns and the cycles per clock."""
    cycles = {clock: max([lengths[i] for i in CHAINS if CHAINS[i] == clock] + [0]) + MARGIN
              for clock in PERIODS_NS}
    rng = random.Random(seed)
    count = max(cycles.values())
    (out_dir / "pattern.mem").write_text(
        "".join(format(rng.getrandbits(9), "09b") + "\n" for _ in range(count)))
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    connections = []
    for name, (direction, msb, lsb) in sorted(netlist.ports.items()):
        width = "" if msb is None else f"[{msb}:{lsb}] "
        if name in ("acq_clk", "pclk", "acq_rst_n", "presetn", "scan_en", "scan_mode", "scan_in", "scan_out"):
            pass
        elif direction == "input":
            lines.append(f"  reg {width}{name} = 0;")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f".{name}({name})")
    srams = sorted(name for name, (cell, _, _) in netlist.insts.items() if cell.startswith("RM_IHPSG13"))
    acq_half = PERIODS_NS["acq_clk"] / 2
    p_half = PERIODS_NS["pclk"] / 2
    lines += [
        "  reg acq_clk = 0, pclk = 0, acq_rst_n = 0, presetn = 0, scan_en = 1, scan_mode = 1;",
        "  reg [8:0] scan_in = 0;",
        "  wire [8:0] scan_out;",
        f"  reg [8:0] pattern [0:{count - 1}];",
        "  integer stream, acq_n = 0, p_n = 0, enable_faults = 0;",
        f"  {TOP} dut ({', '.join(connections)});",
        f"  always #{acq_half} acq_clk = ~acq_clk;",
        f"  always #{p_half} pclk = ~pclk;",
        "  initial begin",
        '    $timeformat(-9, 2, " ns", 1);',
        '    $readmemb("pattern.mem", pattern);',
        '    stream = $fopen("stream.txt", "w");',
        "    // resets from the pins in scan_mode: pulse, then release before the first edge",
        "    #3 acq_rst_n = 1; presetn = 1;",
        "  end",
        "  // At each falling edge: sample scan_out, then drive the next scan_in bit",
        "  always @(negedge acq_clk) begin",
        '    $fwrite(stream, "A %0d %b %b\\n", acq_n, scan_out[7:0], pattern[acq_n][7:0]);',
        "    scan_in[7:0] <= pattern[acq_n][7:0];",
        "    acq_n = acq_n + 1;",
        "  end",
        "  always @(negedge pclk) begin",
        '    $fwrite(stream, "P %0d %b %b\\n", p_n, scan_out[8], pattern[p_n][8]);',
        "    scan_in[8] <= pattern[p_n][8];",
        "    p_n = p_n + 1;",
        "  end",
        "  always @(posedge acq_clk or posedge pclk)",
        f"    if (acq_n >= {cycles['acq_clk']} && p_n >= {cycles['pclk']}) begin",
        '      $fclose(stream);',
        '      $display("scan_shift enable faults %0d", enable_faults);',
        '      $display("scan_shift done at %0t", $time);',
        "      $finish;",
        "    end",
    ]
    # SRAM enables: 0 from the first nanosecond on
    for sram in srams:
        for pin in ENABLE_PINS:
            ref = f"dut.{escaped(sram)}.{pin}"
            lines += [
                f"  always @({ref}) if ($time >= 1) begin",
                f'    $display("scan_shift enable %0t {sram}.{pin} = %b", $time, {ref});',
                "    enable_faults = enable_faults + 1;",
                "  end",
                f"  initial #1 if ({ref} !== 1'b0) begin",
                f'    $display("scan_shift enable %0t {sram}.{pin} = %b", $time, {ref});',
                "    enable_faults = enable_faults + 1;",
                "  end",
            ]
    lines.append(f'  initial $display("scan_shift srams {len(srams)} enables {len(srams) * len(ENABLE_PINS)}");')
    lines.append("endmodule")
    (out_dir / "scan_shift_tb.v").write_text("\n".join(lines) + "\n")
    return cycles, len(srams)


def stubs(netlist, models, out_dir):
    """Empty modules for physical-only cells (fill, decap, antenna) that the
    kit's Verilog does not define."""
    defined = set()
    for path in models:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(errors="replace"), re.M))
    missing = {}
    for name, (cell, pins, _) in netlist.insts.items():
        if cell not in defined:
            missing.setdefault(cell, set()).update(pins)
    text = ""
    for cell, pins in sorted(missing.items()):
        if any(pin not in ("VDD", "VSS") for pin in pins):
            raise RuntimeError(f"no model for {cell}, which has signal pins")
        text += f"module {cell}({', '.join(sorted(pins))});\n" + "".join(f"  inout {pin};\n" for pin in sorted(pins)) + "endmodule\n"
    path = out_dir / "physical_stubs.v"
    path.write_text(text)
    return path, sorted(missing)


def run(command, log, timeout, cwd):
    start = time.monotonic()
    with open(log, "w") as handle:
        handle.write("# " + " ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            status = subprocess.run([str(part) for part in command], cwd=cwd, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return status, time.monotonic() - start


def judge(stream, chains, lengths):
    """Per chain: (ok, text)."""
    data = {"A": {}, "P": {}}
    for line in Path(stream).read_text().splitlines():
        parts = line.split()
        if len(parts) == 4:
            data[parts[0]][int(parts[1])] = (parts[2], parts[3])
    results = {}
    for index, clock in CHAINS.items():
        records = data["A" if clock == "acq_clk" else "P"]
        bit = 7 - index if clock == "acq_clk" else 0
        count = len(records)
        outs = [records[n][0][bit] if n in records else "x" for n in range(count)]
        ins = [records[n][1][bit] if n in records else "x" for n in range(count)]
        length = lengths[index]

        def mismatches(delay):
            pairs = range(delay, count)
            return sum(1 for n in pairs if outs[n] != ins[n - delay]), len(pairs)

        bad, compared = mismatches(length) if length < count else (count, 0)
        if compared >= 64 and bad == 0:
            results[index] = (True, f"scan_out[{index}] = scan_in[{index}] delayed {length} cycles, {compared} bits compared")
            continue
        found = [delay for delay in range(0, max(0, count - 64)) if mismatches(delay)[0] == 0]
        seen = f"follows with delay {found[0]}" if found else "matches scan_in at no delay"
        unknown = outs[length:].count("x") + outs[length:].count("z") if length < count else 0
        results[index] = (False, f"scan_out[{index}] {seen}, want {length}: {bad} of {compared} bits differ"
                                 f"{f', {unknown} unknown' if unknown else ''}")
    return results


def check(netlist_path, out_dir, args, expect=None):
    """The whole check on one netlist; prints PASS/FAIL lines, returns (ok, lengths)."""
    started = time.monotonic()
    path = Path(netlist_path) if netlist_path else None
    if path is None or not path.is_file():
        print(f"FAIL scan_shift: no netlist at {path if path else FINAL_NETLIST} (give one as the argument)")
        return False, None
    out_dir.mkdir(parents=True, exist_ok=True)
    try:
        netlist = Netlist(path)
    except (ValueError, IndexError, StopIteration) as problem:
        print(f"FAIL scan_shift: cannot read {path}: {problem}")
        return False, None
    missing_ports = [p for p in ("acq_clk", "pclk", "scan_en", "scan_mode", "scan_in", "scan_out") if p not in netlist.ports]
    if netlist.module != TOP or missing_ports:
        print(f"FAIL scan_shift: {path} is module {netlist.module}, missing ports {missing_ports}")
        return False, None
    chains, faults = trace(netlist)
    lengths = {i: len(chains[i]["flops"]) for i in CHAINS}
    ok = not faults
    print(f"scan_shift: {path}, {len(netlist.insts)} instances, read and traced in {time.monotonic() - started:.0f} s")
    print(f"{'chain':<6}{'clock':<9}{'length':>7}  {'first flop':<48} last flop")
    for index, chain in chains.items():
        flops = chain["flops"] or ["-"]
        print(f"{index:<6}{CHAINS[index]:<9}{lengths[index]:>7}  {flops[0]:<48} {flops[-1]}")
    for fault in faults:
        print(f"FAIL trace: {fault}")
    if expect:
        for index in CHAINS:
            if expect[index] != lengths[index]:
                print(f"FAIL length: chain {index} traces {lengths[index]} flops, expected {expect[index]}")
                ok = False
    want = expect or lengths
    if args.trace_only:
        return ok, lengths

    # simulation
    kit = kit_paths()
    absent = [str(p) for p in kit.values() if not p.exists()] + [t for t in ("iverilog", "vvp") if not shutil.which(t)]
    if absent:
        print(f"FAIL scan_shift: missing {', '.join(absent)}")
        return False, lengths
    try:
        cells = cell_models(kit["cells"], out_dir / "cells")
        models = [cells, kit["udp"], kit["sram"], kit["sram_core"]]
        stub, stubbed = stubs(netlist, models, out_dir)
    except (RuntimeError, AttributeError) as problem:
        print(f"FAIL scan_shift: cell models: {problem}")
        return False, lengths
    cycles, srams = bench(netlist, want, out_dir, args.seed)
    vvp = out_dir / "scan_shift.vvp"
    status, compile_seconds = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", vvp,
                                   out_dir / "scan_shift_tb.v", path.resolve(), stub] + models,
                                  out_dir / "compile.log", args.timeout, out_dir)
    if status != 0 or not vvp.exists():
        print(f"FAIL scan_shift: iverilog stopped ({status}); see {out_dir / 'compile.log'}")
        return False, lengths
    status, run_seconds = run(["vvp", "-n", vvp], out_dir / "sim.log", args.timeout, out_dir)
    log = (out_dir / "sim.log").read_text(errors="replace")
    done = re.search(r"^scan_shift done at (\d+)", log, re.M)
    enable = re.search(r"^scan_shift enable faults (\d+)", log, re.M)
    if status != 0 or not done or not enable:
        print(f"FAIL scan_shift: simulation stopped ({status}) before its end; see {out_dir / 'sim.log'}")
        return False, lengths
    for index, (passed, text) in judge(out_dir / "stream.txt", chains, want).items():
        print(f"{'PASS' if passed else 'FAIL'} shift: chain {index} ({CHAINS[index]}): {text}")
        ok = ok and passed
    enable_lines = re.findall(r"^scan_shift enable \d.*$", log, re.M)
    if int(enable.group(1)) or not srams:
        ok = False
        print(f"FAIL enables: {enable.group(1)} SRAM enable changes during shift on {srams} SRAMs")
        for line in enable_lines[:5]:
            print(f"  {line}")
    else:
        print(f"PASS enables: A_MEN, A_BIST_EN and A_BIST_MEN of {srams} SRAMs stay 0 through shift")
    print(f"scan_shift: {cycles['acq_clk']} acq_clk and {cycles['pclk']} pclk cycles, "
          f"compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s, total {time.monotonic() - started:.0f} s"
          + (f"; stubbed physical cells {', '.join(stubbed)}" if stubbed else ""))
    return ok, lengths


def swap_scd(netlist_path, out_path, chain_a=2, chain_b=5):
    """Copy of a netlist with the SCD connections of two flops of two chains
    swapped (middle of chain_a with a third of the way along chain_b)."""
    netlist = Netlist(netlist_path)
    chains, faults = trace(netlist)
    if faults:
        raise RuntimeError(f"the good netlist does not trace: {faults[0]}")
    flop_a = chains[chain_a]["flops"][len(chains[chain_a]["flops"]) // 2]
    flop_b = chains[chain_b]["flops"][len(chains[chain_b]["flops"]) // 3]
    text = netlist.text
    spans = sorted([(netlist.insts[flop_a][2], flop_a), (netlist.insts[flop_b][2], flop_b)], reverse=True)
    scd = {}
    for (start, end), name in spans:
        scd[name] = re.search(r"\.SCD\s*\(\s*(.*?)\s*\)\s*[,)]", text[start:end], re.S).group(1)
    for (start, end), name in spans:
        other = flop_b if name == flop_a else flop_a
        body = re.sub(r"(\.SCD\s*\(\s*).*?(\s*\)\s*[,)])", lambda m: m.group(1) + scd[other] + m.group(2),
                      text[start:end], count=1, flags=re.S)
        text = text[:start] + body + text[end:]
    Path(out_path).write_text(text)
    return flop_a, flop_b


def enable_on_chain(netlist_path, out_path, chain=0):
    """Copy of a netlist whose first SRAM takes A_MEN from the Q of the
    first flop of a chain, so that the bank enable toggles during shift."""
    netlist = Netlist(netlist_path)
    chains, _ = trace(netlist)
    flop = chains[chain]["flops"][0]
    q = netlist.pin(flop, "Q")
    sram = sorted(name for name, (cell, _, _) in netlist.insts.items() if cell.startswith("RM_IHPSG13"))[0]
    start, end = netlist.insts[sram][2]
    text = netlist.text
    body = re.sub(r"(\.A_MEN\s*\(\s*).*?(\s*\)\s*[,)])", lambda m: m.group(1) + escaped(q) + m.group(2),
                  text[start:end], count=1, flags=re.S)
    Path(out_path).write_text(text[:start] + body + text[end:])
    return sram, flop


def selftest(args):
    good = Path(args.netlist) if args.netlist else FINAL_NETLIST
    out = Path(args.out) / "selftest"
    out.mkdir(parents=True, exist_ok=True)
    status = True
    print("== bad input: a missing netlist")
    ok, _ = check(out / "no_such_netlist.v", out / "missing", args)
    if ok:
        print("scan_shift passed a missing netlist, which it must fail")
        status = False
    else:
        print("scan_shift fails a missing netlist as it must")
    if not good.is_file():
        print(f"FAIL selftest: no good netlist at {good} to make the swapped one from")
        return False
    lengths = {i: len(c["flops"]) for i, c in trace(Netlist(good))[0].items()}
    bad = out / "scd_swapped.v"
    try:
        flop_a, flop_b = swap_scd(good, bad)
    except RuntimeError as problem:
        print(f"FAIL selftest: {problem}")
        return False
    print(f"== bad input: SCD of {flop_a} (chain 2) and {flop_b} (chain 5) swapped, lengths from the good netlist")
    ok, _ = check(bad, out / "swapped", args, expect=lengths)
    if ok:
        print("scan_shift passed a netlist with swapped SCD connections, which it must fail")
        status = False
    else:
        print("scan_shift fails the swapped netlist as it must")
    bad = out / "enable_on_chain.v"
    sram, flop = enable_on_chain(good, bad)
    print(f"== bad input: {sram}.A_MEN driven by the Q of {flop} (chain 0)")
    ok, _ = check(bad, out / "enable", args)
    if ok:
        print("scan_shift passed a bank enable that toggles in shift, which it must fail")
        status = False
    else:
        print("scan_shift fails the toggling bank enable as it must")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", nargs="?", help=f"flat netlist (default {FINAL_NETLIST.relative_to(ROOT)})")
    parser.add_argument("--out", default=str(ROOT / "build" / "own" / "scan_shift"), help="work folder")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for each tool run")
    parser.add_argument("--seed", type=int, default=1, help="pattern seed")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains, do not simulate")
    parser.add_argument("--selftest", action="store_true", help="run on bad inputs made from NETLIST; pass if each fails")
    args = parser.parse_args()
    if args.selftest:
        ok = selftest(args)
        print("SCAN_SHIFT SELFTEST PASS" if ok else "SCAN_SHIFT SELFTEST FAIL")
        return 0 if ok else 1
    netlist = args.netlist or (FINAL_NETLIST if FINAL_NETLIST.exists() else None)
    ok, _ = check(netlist, Path(args.out) / (Path(netlist).stem if netlist else "none"), args)
    print("SCAN_SHIFT PASS" if ok else "SCAN_SHIFT FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
