# hopeite-acq

hopeite-acq is the acquisition and handover engine of a hybrid satellite-terrestrial broadcast receiver. It takes two live sample streams, keeps a snapshot of one of them in eight SRAM banks, searches the snapshot or the live stream for the 64-chip unique word over 12 frequency hypotheses with four correlator lanes, tracks timing and frequency on both streams, measures the guard-interval correlation of the ring's stream, and tells the demodulator when to hand over from one path to the other. It is hardened flat as one level, `hopeite_acq`, on IHP SG13G2, with `acq_clk` at 137.14 MHz, an APB slave on `pclk` and eight `RM_IHPSG13_1P_256x64_c2_bm_bist` macros.

![Routed layout of run r16](runs/r16_route.png)

The picture is the routed and filled layout of run r16, made from commit c860f0a, whose RTL is the frozen RTL: the SRAMs in the south-east, two columns by four rows, the ring and the guard correlator in the strip west of them, and the logic above. The design is described in `doc/`: the specification (formats, schedule, tracking, handover, ring, floorplan), the interface (ports and registers) and the review table. Every layout run that decided something is recorded in the run records in `runs/`.

## Targets and results

Slack is at the slow corner for setup and at the fast corner for hold, with the scan flops, clock gates, 5% derates and the clock uncertainty in. The RTL is frozen at the RTL of commit 2028c6d (specification, Floorplan), and every run below uses it. Runs r17 and r19 are the placements that `.ci/run` made on clean clones of commits 5da303a and 0d0c8b0 at the project's 8 threads. Run r16 is the layout of commit c860f0a at 8 threads from the floorplan to the filled GDS, with the whole sign-off run on it at 6 cores. The bench figures are from CI's run of 0d0c8b0, the mutant figures from commit 5f060c6 and the coverage figures from commit 5ac7725; sign-off's coverage and mutant items passed again in r16. The run records in `runs/` give each run's commit and reports.

| item | target | measured | run | state |
|---|---|---|---|---|
| clock | `acq_clk` 137.14 MHz, `pclk` 50 MHz | placed fmax 137.15 MHz (`acq_clk`), 172.7 MHz (`pclk`) | r19 | met after placement |
| setup WNS after placement | no worse than about -0.36 ns | +0.001 ns (TNS 0); +0.014 ns in r17 | r19; r17 | met |
| hold WNS after placement | not negative | +0.042 ns | r19 | met |
| setup and hold after the clock tree | not negative | +0.02 ns and +0.05 ns on placement parasitics, 1,106 hold buffers | r16 | met |
| clock tree fanout | at most 8 | three nets split after the tree; sign-off's fanout items pass | r16 | met |
| global route overflow | 0 | 2 after ten iterations | r16 | open |
| detailed route | no violations | 0, after two antenna rounds that added 757 diodes; sign-off's routing check passes | r16 | met |
| routed, filled GDS | from `make` | written by `make final` | r16 | exists |
| static IR drop | at most 3% | 1.82% on VDD and 2.32% on VSS in the flow's own analysis; the sign-off's IR item passed | r16 | met |
| setup slack, sign-off | not negative | -2.54 ns (TNS -122.4 ns) at a clock gate enable in `u_gcor`; no repair on routed wires | r16 | open |
| hold, recovery, sign-off | not negative | hold -0.116 ns (slow), -0.092 ns (fast); recovery -0.14 ns | r16 | open |
| electrical, sign-off | Liberty and SDC limits | 252 pins over the slew limit (worst 4.19 ns), 19 over capacitance; fanout passes | r16 | open |
| clocks, sign-off | port skew at most 0.5 ns, clock slew at most 150 ps | port skew 0.524 ns (2 of 378 registers), clock slew 313 ps (12 pins) | r16 | open |
| antenna, sign-off | no violation | 10 nets, worst ratio 420 | r16 | open |
| crossings, sign-off | every crossing listed | 609 crossings in six entries, 10 of 10 items | r16 | met |
| LVS, sign-off | clean | 9 of 10 items; 2,340 places where a Metal1 followpin runs through row 4's SRAMs (the row split of 5da303a is not routed yet) | r16 | open |
| DRC, sign-off | clean | main deck: 645 M1.b markers, all on that followpin (y = 729.3 to 729.8 um); the extra decks had not reported at landing | r16 | open |
| cells | about 33,000 (sign-off bar 99,000) | 88,932, of which 76,767 logic and 9,828 flops | r19 | see the specification, Lanes |
| standard-cell area | | 1.332 mm2 | r19 | |
| utilization | 52% | 50.2% | r19 | met |
| outline | 52%, about 1.6:1 | die 2,591.52 by 1,632.96 um, core 2,571.36 by 1,610.28 um (1.60:1) | frozen | met |
| scan chains | 8 on `acq_clk`, 1 on `pclk`, balanced | 1,123 or 1,124 flops on `acq_clk`, 842 on `pclk` | r19 | met |
| scan shift simulation | every chain shifts, no SRAM enable rises | PASS on the final netlist, nine chains at their traced lengths (141 s) | r16 | met |
| unknown outputs after reset (Icarus) | no unknown control output | PASS on the RTL, the synthesized netlist and the final netlist | r16 | met |
| idle power | at most 15% of full load | 3.14% (2.6413 of 84.1206 mW of standard-cell power) on the final netlist with typical parasitics | r16 | met |
| bench | pass | 15 of 15 runs | CI, 0d0c8b0 | met |
| offset throughput | 48/L = 12 cycles | `search_offset_cycles` 12, `offset_cycles` 13.846 | 5ac7725 | met |
| tracking latency | at most 10 cycles | `track_latency_cycles` 9 | 5ac7725 | met |
| coverage | lines and branches at least 90% | 99.89% lines, 99.42% branches | 5ac7725 | met |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20; six survivors argued unobservable from the RTL, not proven (testbench notes, Surviving mutants); the same with twelve runs | 5f060c6; sign-off run of 5927cf7 | met, survivors open |

## Closed and open

Closed: the specification, interface and review table; the bit-exact reference model; the full-size RTL with every unit of the plan, frozen with its outline; the self-checking testbench and its cases; constraints by mode; the flow through placement with its gate checks, meeting the placement target; the scan chains stitched by placement; a clock tree with the root gates beside the `acq_clk` pin, the gated groups balanced and the capture groups' trees kept in their channels; a detailed route with no violation; every clock-domain crossing declared; the project's own checks of unknown outputs after reset, idle power and scan shift, each passing on the final netlist and each with a self-test that fails on a bad input.

Open:

* Sign-off on the routed design. The whole run on r16 fails slack, electrical, clocks and antenna, with the figures in the table and the items in signoff/pending. None of them had a repair on routed wires: setup -2.54 ns, 252 slew and 19 capacitance misses, 10 antenna nets, 0.524 ns of port skew and 313 ps of clock slew on 12 pins. Setup read -0.134 ns on global-route parasitics and -1.88 ns once extracted (r18), mostly on long wires that 1 x and 2 x cells drive: the guard correlator's root gate (261 fF, 1.64 ns of slew), the engine reset's buffer tree and the capture-select gates. The ECO stage, which should repair them on the routed database, found those repairs, but its reroute did not converge (r18), so it is off by default.
* LVS. The row that overlaps the top of row 4 by 1.6 um kept its Metal1 followpin through both SRAMs, which sign-off's LVS reported as 2,340 places where a wire touches an SRAM's inner Metal1 (r14). The floorplan now splits such rows (commit 5da303a, placed by CI in r17), but that commit has not been routed, so the fix has not been through LVS.
* DRC. The kit's main deck finds only 645 M1.b markers, all on the same followpin. The extra decks took over an hour on r16's GDS and had not reported at landing, as in r14.
* Global routing leaves an overflow of 2, which the detailed router resolves.
* The third round of RTL path fixes on the branch `rtl-timing3` (commit d34792e) is not merged. The frozen RTL meets the placement target with the full setup repair, so the freeze stands.
* The six surviving mutants are argued unobservable from the RTL but not proven. Module-level equivalence checks (`make check-mutant-equiv`) show that three of them reach their own module's ports, and the others had not closed at landing (testbench notes, Surviving mutants). The run `early_late` now catches the tracking slice picking the wrong one of its three energy outcomes.

## Building and testing

The project needs these tools on the path: `make`, `python3`, Yosys with `read_slang`, OpenROAD, the OpenROAD flow scripts in `$FLOW_HOME` (default `/opt/orfs/flow`), the IHP SG13G2 kit in `$PDK_ROOT` (default `/opt/pdk`), Verilator, Icarus Verilog, and the machine's `signoff` command. `signoff` is the project's sign-off, and only a `SIGNOFF PASS` from it counts as signed off.

The test command, which CI runs through `.ci/run`, is

    make ci THREADS=8

It runs the reference model's self-test, `signoff run signoff/hopeite_acq.toml --only lock,design,bench,mutants`, the flow through placement with its gate checks (an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply fails it), the early sign-off of the placed database, and the floorplan and scan check with its self-test. Outside a checkout that holds the locked limits, the `lock` item reads N/A.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` (repair with extracted parasitics on the routed database, and a reroute of what it changed), `final` (routed, filled GDS in `build/hopeite_acq/results/6_final.gds`, from the router's database, or after the ECO stage with `ECO=1`) and `signoff` (the whole sign-off run). Each stage reruns when the content of its inputs changes and saves its database for the next. The project's own checks are `make check-four-state`, `check-idle-power`, `check-scan-shift` (with `SCAN_NETLIST=` for a netlist other than the final one) and a `-selftest` target for each. `build/` may be a link to a scratch folder.
