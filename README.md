# hopeite-acq

hopeite-acq is the acquisition and handover engine of a hybrid satellite-terrestrial broadcast receiver. It takes two live sample streams, keeps a snapshot of one of them in eight SRAM banks, searches the snapshot or the live stream for the 64-chip unique word over 12 frequency hypotheses with four correlator lanes, tracks timing and frequency on both streams, measures the guard-interval correlation of the ring's stream, and tells the demodulator when to hand over from one path to the other. It is hardened flat as one level, `hopeite_acq`, on IHP SG13G2, with `acq_clk` at 137.14 MHz, an APB slave on `pclk` and eight `RM_IHPSG13_1P_256x64_c2_bm_bist` macros.

![Placement of run r11](runs/r11_place.png)

The picture is the placement of run r11, made by CI from a clean clone of commit 2028c6d: the SRAMs in the south-east, two columns by four rows, the ring and the guard correlator in the strip west of them, and the logic above. The design is described in `doc/`: the specification (formats, schedule, tracking, handover, ring, floorplan), the interface (ports and registers) and the review table. Every layout run that decided something is recorded in the run records in `runs/`.

## Targets and results

Slack is at the slow corner for setup and at the fast corner for hold, read by the flow's report after placement, with the scan flops, clock gates, 5% derates and the clock uncertainty in. Run r11 is the placement that `.ci/run` made on a clean clone of commit 2028c6d, the head of this work, at the project's 8 threads; r08 is CI's placement of commit 470217b, before the channels were widened; r07 placed the same RTL and flow (commit 5ac7725) at 4 threads and went on to the clock tree; r06 was made from 6c21051. The bench figures are from commit 5ac7725 (sign-off items design, bench, coverage and mutants).

| item | target | measured | run | state |
|---|---|---|---|---|
| clock | `acq_clk` 137.14 MHz, `pclk` 50 MHz | placed fmax 122.6 MHz (`acq_clk`), 196 MHz (`pclk`) | r11 | open |
| setup WNS after placement | no worse than about -0.36 ns | -0.867 ns (TNS -34.8 ns); -0.332 ns in r08 before the channels were widened | r11; r08 | open |
| hold WNS after placement | not negative | +0.045 ns | r11 | met |
| setup WNS on global-route wires | | -2.19 ns (393 congested places in the report's short route) | r11 | open |
| setup WNS after the clock tree | | -0.382 ns (TNS -8.0 ns) after the setup repair, placement parasitics, 4.45 ns of skew | r07 | open |
| hold after the clock tree | not negative | 4,795 failing endpoints, -2.154 ns, repair stopped | r07 | open |
| cells | about 33,000 (sign-off bar 99,000) | 88,941, of which 76,767 logic and 9,828 flops | r11 | see the specification, Lanes |
| standard-cell area | | 1.331 mm2 | r11 | |
| utilization | 52% | 50.1% | r06 | met |
| outline | 52%, about 1.6:1 | die 2,592.00 by 1,632.96 um, core 2,572 by 1,610 um (1.60:1) | r06 to r11 | not frozen |
| global route overflow | 0 | 541 after 5 extra iterations with the wider channels (9,873 at the plan's widths in r07, 8,937 after 30) | r09 | open |
| scan chains | 8 on `acq_clk`, 1 on `pclk`, balanced | 1,141 or 1,142 flops on `acq_clk`, 842 on `pclk` | r06 | met |
| scan shift simulation | every chain shifts, no SRAM enable rises | PASS on the placed netlist, nine chains at their traced lengths, enables stay 0 (200 s) | r08 | met before routing, final netlist open |
| unknown outputs after reset (Icarus) | no unknown control output | PASS on the RTL and the synthesized netlist | 5ac7725 | final netlist open |
| routed, filled GDS | from `make` | not yet | | open |
| whole sign-off run | every mode and corner | not yet | | open |
| bench | pass | 15 of 15 runs | 5ac7725 | met |
| offset throughput | 48/L = 12 cycles | `search_offset_cycles` 12, `offset_cycles` 13.846 | 5ac7725 | met |
| tracking latency | at most 10 cycles | `track_latency_cycles` 9 | 5ac7725 | met |
| coverage | lines and branches at least 90% | 99.89% lines, 99.42% branches | 5ac7725 | met |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20; eight survivors listed in the testbench notes (Testbench, Surviving mutants) | 2baf571 | met, survivors open |
| idle power | at most 15% of full load | 1.06% on the synthesized netlist without parasitics or a clock tree (an estimate) | 8bb4179 | open until the final netlist |

## Closed and open

Closed: the specification, interface and review table; the bit-exact reference model; the full-size RTL with every unit of the plan; the self-checking testbench and its cases; constraints by mode; the flow through placement with its gate checks; the scan chains stitched by placement and checked by the floorplan check; the project's own checks of unknown outputs after reset, idle power and scan shift (each with a self-test that fails on a bad input); the review cases of the second plan review.

Open:

* Setup slack after placement is -0.867 ns at the head (r11) against about -0.36 ns. CI's placement of 470217b read -0.332 ns (r08), but the wider channels that routing needs cost that margin (r10, -1.092 ns), and the second round of RTL path fixes (the scheduler's issue decision and requests, the correlator's second 3:2 level, the tracking chip slice and integrator, the guard correlator's registered clear, the peak detector's and the engine's read selects) won back part of it. The worst paths are in the run records (Runs, r10 and r11).
* The ring's wiring overflowed the global router over the SRAM rows, where no vertical layer is free. Fixed capture registers and select cells in the channels, per-channel buffers for the shared buses and chains that walk each closed channel brought the overflow from 21,433 (r03) to 9,873 (r07), and wider channels (100 and 120 um) and a wider column gap (100 um) to 541 (r09). No run has been routed in detail yet.
* The clock tree: the first tree (r06) balanced the registers against the SRAMs' insertion delay with long delay-buffer chains (up to 13.8 ns of latency). With that balancing off (r07) latency is 0.53 to 4.97 ns, and after the setup repair the slack was -0.382 ns, but hold repair met 4,795 failing endpoints (-2.154 ns), mostly scan links between flops of different gated groups, and was stopped.
* No GDS, so no whole sign-off run, no final-netlist checks (four-state, scan shift, idle power with parasitics, gate-level simulation) and no RTL freeze yet.

## Building and testing

The project needs these tools on the path: `make`, `python3`, Yosys with `read_slang`, OpenROAD, the OpenROAD flow scripts in `$FLOW_HOME` (default `/opt/orfs/flow`), the IHP SG13G2 kit in `$PDK_ROOT` (default `/opt/pdk`), Verilator, Icarus Verilog, and the machine's `signoff` command. `signoff` is the project's sign-off, and only a `SIGNOFF PASS` from it counts as signed off.

The test command, which CI runs through `.ci/run`, is

    make ci THREADS=8

It runs the reference model's self-test, `signoff run signoff/hopeite_acq.toml --only lock,design,bench,mutants`, the flow through placement with its gate checks (an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply fails it), the early sign-off of the placed database, and the floorplan and scan check with its self-test. Outside a checkout that holds the locked limits, the `lock` item reads N/A.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final` (routed, filled GDS in `build/hopeite_acq/results/6_final.gds`) and `signoff` (the whole sign-off run). Each stage reruns when the content of its inputs changes and saves its database for the next. The project's own checks are `make check-four-state`, `check-idle-power`, `check-scan-shift` (with `SCAN_NETLIST=` for a netlist other than the final one) and a `-selftest` target for each. `build/` may be a link to a scratch folder.
