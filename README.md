# hopeite-acq

hopeite-acq is the acquisition and handover engine of a hybrid satellite-terrestrial broadcast receiver. It takes two live sample streams, keeps a snapshot of one of them in eight SRAM banks, searches the snapshot or the live stream for the 64-chip unique word over 12 frequency hypotheses with four correlator lanes, tracks timing and frequency on both streams, measures the guard-interval correlation of the ring's stream, and tells the demodulator when to hand over from one path to the other. It is hardened flat as one level, `hopeite_acq`, on IHP SG13G2, with `acq_clk` at 137.14 MHz, an APB slave on `pclk` and eight `RM_IHPSG13_1P_256x64_c2_bm_bist` macros.

![Placement of run r15](runs/r15_place.png)

The picture is the placement of run r15, made by CI from a clean clone of commit cb2ecfa, whose RTL is the frozen RTL: the SRAMs in the south-east, two columns by four rows, the ring and the guard correlator in the strip west of them, and the logic above. The design is described in `doc/`: the specification (formats, schedule, tracking, handover, ring, floorplan), the interface (ports and registers) and the review table. Every layout run that decided something is recorded in the run records in `runs/`.

## Targets and results

Slack is at the slow corner for setup and at the fast corner for hold, with the scan flops, clock gates, 5% derates and the clock uncertainty in. The RTL is frozen at the RTL of commit 2028c6d (specification, Floorplan), and every run below uses it. Run r15 is the placement that `.ci/run` made on a clean clone of commit cb2ecfa at the project's 8 threads, r12 the clock tree on the same flow at 8 threads, and r14 the routed pass (8 threads to the tree, 14 threads for routing). The bench figures are from CI's run of cb2ecfa, the mutant figures from commit 5f060c6 and coverage from commit 5ac7725. The run records in `runs/` give each run's commit and reports.

| item | target | measured | run | state |
|---|---|---|---|---|
| clock | `acq_clk` 137.14 MHz, `pclk` 50 MHz | placed fmax 126.4 MHz (`acq_clk`), 167 MHz (`pclk`) | r15 | open |
| setup WNS after placement | no worse than about -0.36 ns | -0.621 ns (TNS -8.3 ns); -0.332 ns in r08 before the channels were widened | r15; r08 | open |
| hold WNS after placement | not negative | +0.031 ns | r15 | met |
| clock tree latency, `acq_clk` registers | balanced | 3.50 to 4.71 ns at the slow corner, root gates beside the pin | r12 | met |
| setup WNS after the clock tree | | -0.46 ns (TNS -5.25 ns), placement parasitics | r12 | open |
| hold after the clock tree | not negative | +0.05 ns after 1,176 hold buffers | r12 | met |
| global route overflow | 0 | 840 after ten iterations, with the clock nets' double spacing taken off | r14 | open |
| detailed route | no violations | 342 after its 20 rounds (285 of them Metal4 shorts), and 375 antenna pin violations with no antenna repair | r14 | open |
| routed, filled GDS | from `make` | written by `make final` with fill cells and metal fill, DRC violations as above | r14 | exists, not clean |
| static IR drop | at most 3% | 1.09% on VDD and 1.12% on VSS in the flow's own analysis; the sign-off's IR item passed, with ideal supplies on the TopMetal1 pins | r14 | met |
| whole sign-off run | every mode and corner | started on the GDS of r14; by landing it had judged lock, design, size, bench, coverage, structure, equivalence, placement, gate-level simulation, mutants, grid, macros, power, parasitics, corners, constraints, SDC and static IR drop as passing, and crossings, antenna, electrical, slack and clocks as failing (signoff/pending); DRC, LVS and the rest had not reported | r14 | open |
| cells | about 33,000 (sign-off bar 99,000) | 88,970, of which 76,767 logic and 9,828 flops | r15 | see the specification, Lanes |
| standard-cell area | | 1.332 mm2 | r15 | |
| utilization | 52% | 50.2% | r15 | met |
| outline | 52%, about 1.6:1 | die 2,591.52 by 1,632.96 um, core 2,571.36 by 1,610.28 um (1.60:1) | frozen | met |
| scan chains | 8 on `acq_clk`, 1 on `pclk`, balanced | 1,123 or 1,124 flops on `acq_clk`, 842 on `pclk` | r15 | met |
| scan shift simulation | every chain shifts, no SRAM enable rises | PASS on the final netlist, nine chains at their traced lengths, enables stay 0 (177 s) | r14 | met |
| unknown outputs after reset (Icarus) | no unknown control output | PASS on the RTL and the synthesized netlist (5ac7725); FAIL on the final netlist, where `scan_out[8]` is unknown after reset because chain 8 ends on `u_apb_regs` `hold_lock_thr[9]`, a commit holding flop without reset | r14 | open |
| bench | pass | 15 of 15 runs | CI, cb2ecfa | met |
| offset throughput | 48/L = 12 cycles | `search_offset_cycles` 12, `offset_cycles` 13.846 | 5ac7725 | met |
| tracking latency | at most 10 cycles | `track_latency_cycles` 9 | 5ac7725 | met |
| coverage | lines and branches at least 90% | 99.89% lines, 99.42% branches | 5ac7725 | met |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20; six survivors argued unobservable from the RTL, not proven (testbench notes, Surviving mutants) | 5f060c6 | met, survivors open |
| idle power | at most 15% of full load | 1.06% on the synthesized netlist without parasitics or a clock tree (an estimate) | 8bb4179 | open until the final netlist |

## Closed and open

Closed: the specification, interface and review table; the bit-exact reference model; the full-size RTL with every unit of the plan, now frozen with its outline; the self-checking testbench and its cases; constraints by mode; the flow through placement with its gate checks; the scan chains stitched by placement and checked by the floorplan check; the project's own checks of unknown outputs after reset, idle power and scan shift (each with a self-test that fails on a bad input); the review cases of the second plan review; a clock tree with the root gates beside the `acq_clk` pin and the gated groups balanced.

Open:

* Setup slack after placement is -0.621 ns in CI's placement of the frozen RTL (r15), against about -0.36 ns. The worst paths are the tracking controller's `chip_phase` and the window's `sample` registers. A third round of RTL path fixes (registered energy compare in the tracking slice, a shifting window head word, kept copies of the ring's write request and of the search start, registered scheduler steps, a registered reset release per unit) stands on the branch `rtl-timing3` (commit d34792e). Placed at 4 threads it read -0.427 ns against -0.532 ns for the frozen RTL at the same count. It is not merged, because the routed pass below uses the frozen RTL, and it moves every unit's reset release one edge later.
* Routing. No vertical layer crosses an SRAM row. In r12, 73 nets with pins on both sides of a row stayed in overflow: clock nets that the tree builder joined across a row, capture-cone gates that the resizer left in the middle channel, and bits of the north channel's data bus. A broad fix that moved 961 cells and buffered 474 nets at the channel mouths (r13) made timing and routing worse and was taken out. With the clock nets' double spacing taken off, ten iterations leave an overflow of 840 (r14). The narrower fix (a clock tree that does not join sinks across a row, and multi-channel gates kept in the strip) is still to be done.
* The first routed pass (r14) runs no resizer repair on global-route parasitics and no antenna repair, because the flow's incremental reroutes of the overflowing design did not end. Detailed routing stopped after its 20 rounds with 342 violations, 285 of them Metal4 shorts, and the antenna check found 375 pin violations (r14).
* The whole sign-off run on the routed GDS (r14) was still running at landing. What it had reported is in the targets table, and its failures are in signoff/pending by class: no crossing is declared in the configuration yet (609 crossings), 354 antenna violations, slew, capacitance and fanout on the routed wires (worst slew 9.13 ns), slack at the slow corner of -5.60 ns setup, -1.81 ns recovery and -1.77 ns hold, and 1.85 ns of port-register skew with 138 clock pins over the slew limit in the capture groups. DRC and LVS had not reported, and the 342 routing violations make both fail.
* Of the project's own checks on the final netlist, scan shift passes and the four-state check fails on `scan_out[8]`, whose chain ends on the commit holding flop `hold_lock_thr[9]`, which has no reset. The idle-power check on the final netlist with typical parasitics was still simulating the workload at landing, so the idle-power target stays open.
* The six surviving mutants are argued unobservable from the RTL but not proven. The bench does not notice the tracking slice picking the wrong one of its three energy outcomes, in the frozen RTL as on the branch.

## Building and testing

The project needs these tools on the path: `make`, `python3`, Yosys with `read_slang`, OpenROAD, the OpenROAD flow scripts in `$FLOW_HOME` (default `/opt/orfs/flow`), the IHP SG13G2 kit in `$PDK_ROOT` (default `/opt/pdk`), Verilator, Icarus Verilog, and the machine's `signoff` command. `signoff` is the project's sign-off, and only a `SIGNOFF PASS` from it counts as signed off.

The test command, which CI runs through `.ci/run`, is

    make ci THREADS=8

It runs the reference model's self-test, `signoff run signoff/hopeite_acq.toml --only lock,design,bench,mutants`, the flow through placement with its gate checks (an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply fails it), the early sign-off of the placed database, and the floorplan and scan check with its self-test. Outside a checkout that holds the locked limits, the `lock` item reads N/A.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final` (routed, filled GDS in `build/hopeite_acq/results/6_final.gds`) and `signoff` (the whole sign-off run). Each stage reruns when the content of its inputs changes and saves its database for the next. The project's own checks are `make check-four-state`, `check-idle-power`, `check-scan-shift` (with `SCAN_NETLIST=` for a netlist other than the final one) and a `-selftest` target for each. `build/` may be a link to a scratch folder.
