# hopeite-acq

hopeite-acq is the acquisition and handover engine of a hybrid satellite-terrestrial broadcast receiver. It takes two live sample streams, keeps a snapshot of one of them in eight SRAM banks, searches the snapshot or the live stream for the 64-chip unique word over 12 frequency hypotheses with four correlator lanes, tracks timing and frequency on both streams, measures the guard-interval correlation of the ring's stream, and tells the demodulator when to hand over from one path to the other. It is hardened flat as one level, `hopeite_acq`, on IHP SG13G2, with `acq_clk` at 137.14 MHz, an APB slave on `pclk` and eight `RM_IHPSG13_1P_256x64_c2_bm_bist` macros.

![Routed layout of run r21](runs/r21_route.png)

The picture is the routed and filled layout of run r21, made from commit ed33c83, whose RTL is the frozen RTL: the SRAMs in the south-east, two columns by four rows, the ring and the guard correlator in the strip west of them, and the logic above. The design is described in `doc/`: the specification (formats, schedule, tracking, handover, ring, floorplan), the interface (ports and registers), the review table and the integration notes for the chip owner. Every layout run that decided something is recorded in the run records in `runs/`.

**The block is not signed off.** Release 1.0 is built from run r21's database (commit ed33c83), the best routed database so far, and the sign-off command still reports the misses listed under Open below.

## Targets and results

Slack is at the slow corner for setup and at the fast corner for hold, with the scan flops, clock gates, 5% derates and the clock uncertainty in. The RTL is frozen at the RTL of commit 2028c6d (specification, Floorplan), and every run below uses it. Run r21 is the layout of commits 6c5339e to ed33c83 at 8 threads, from r20's placement (unchanged by those commits) to the filled GDS, with the whole sign-off run on it. Run r22 is the placement that `.ci/run` made on a clean clone of commit 3428263. The sign-off run leaves out the kit's extra DRC rules (`[decks] extra_rules = false`), as a release of a design over 10,000 cells leaves them out, so it runs the main deck only, and it does not check density. The run records in `runs/` give each run's commit and reports.

| item | target | measured | run | state |
|---|---|---|---|---|
| clock | `acq_clk` 137.14 MHz, `pclk` 50 MHz | placed fmax 137.36 MHz (`acq_clk`), 186.4 MHz (`pclk`) | r22 | met after placement |
| setup WNS after placement | no worse than about -0.36 ns | +0.011 ns (TNS 0) | r22 | met |
| hold WNS after placement | not negative | +0.036 ns | r22 | met |
| setup and hold after the clock tree | not negative | -0.10 ns (TNS -0.15 ns) and +0.03 ns on placement parasitics, 1,417 hold buffers | r21 | setup open |
| clock tree fanout | at most 8 | two nets split after the tree; sign-off's fanout items pass | r21 | met |
| global route overflow | 0 | 1 after thirty iterations (7 in r20 after ten) | r21 | open |
| detailed route | no violations | 0, after two antenna rounds, the repair on routed wires and its reroute, and a third antenna round; sign-off's routing check passes | r21 | met |
| routed, filled GDS | from `make` | written by `make final` | r21 | exists |
| static IR drop | at most 3% | 1.66% on VDD and 1.72% on VSS in the flow's own analysis; sign-off's IR item passed | r21 | met |
| setup slack, sign-off | not negative | -0.914 ns (TNS -14.1 ns, 58 endpoints), `u_gcor/sample_addr_q[6]` to `u_gcor/state[2]` | r21 | open |
| recovery, sign-off | not negative | -3.487 ns on 1,393 endpoints of the engine reset | r21 | open |
| hold, sign-off | not negative | -0.026 ns (slow), -0.035 ns (fast), 8 endpoints | r21 | open |
| electrical, sign-off | Liberty and SDC limits | 39 pins over the slew limit (worst 4.56 ns, `u_ring/_1580_`), 7 over capacitance (488 fF); fanout passes | r21 | open |
| clocks, sign-off | port skew at most 0.5 ns, clock slew at most 150 ps | port skew 0.793 ns at `u_gcor/best_pos[0]` (1 of 378 port registers), clock slew 310 ps at `u_ring/sel_hot[2]` (1 of 9,828 pins) | r21 | open |
| antenna, sign-off | no violation | 3 nets, worst ratio 453 (`u_ring/bist_bm_q[33]`, Metal2) | r21 | open |
| crossings, sign-off | every crossing listed | 609 crossings in six entries, 10 of 10 items | r21 | met |
| LVS, sign-off | clean | every item, 10 of 10 | r21 | met |
| DRC, sign-off | clean, main deck | main deck: no marker, 3 of 3 items | r21 | met |
| cells | about 33,000 (sign-off bar 99,000) | 89,002 after placement, of which 76,767 logic and 9,828 flops | r22 | see the specification, Lanes |
| standard-cell area | | 1.332 mm2 after placement, 1.488 mm2 after routing | r22, r21 | |
| utilization | 52% | 50.2% after placement | r22 | met |
| outline | at most 4,232,000 um2, 52% at about 1.6:1 | die 2,591.52 by 1,632.96 um (4,231,848 um2), core 2,571.36 by 1,610.28 um | frozen | met |
| scan chains | 8 on `acq_clk`, 1 on `pclk`, balanced | 1,123 or 1,124 flops on `acq_clk`, 842 on `pclk` | r22 | met |
| scan shift simulation | every chain shifts, no SRAM enable rises | PASS on the final netlist, nine chains at their traced lengths (162 s) | r21 | met |
| unknown outputs after reset (Icarus) | no unknown control output | PASS on the RTL, the synthesized netlist and the final netlist | r21 | met |
| idle power | standard cells at most 15% of full load | 3.43% at typical (3.118 of 91.029 mW of standard-cell power, clock tree 2.673 mW of the idle figure), 3.44% at slow, 3.45% at fast, on the final netlist with extracted parasitics | r21 | met |
| bench | pass | 16 of 16 items, twelve runs | r22 | met |
| offset throughput | 48/L = 12 cycles | `search_offset_cycles` 12, `offset_cycles` 13.846 | r22 | met |
| tracking latency | at most 10 cycles | `track_latency_cycles` 9 | r22 | met |
| coverage | lines and branches at least 90% | sign-off's coverage item passed (3 of 3) | r21 | met |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20; six survivors, none proven equivalent (testbench notes, Surviving mutants) | r21 | met, survivors open |

## Closed and open

Closed: the specification, interface, review table and integration notes; the bit-exact reference model; the full-size RTL with every unit of the plan, frozen with its outline; the self-checking testbench with twelve runs, among them the directed case that catches the tracking slice picking the wrong one of its three energy outcomes; constraints by mode; the flow through placement with its gate checks, meeting the placement target; the scan chains stitched by placement; a clock tree whose root gates each drive a strong buffer beside the `acq_clk` pin, with the gated groups balanced and the capture groups' trees kept in their channels; wire parasitics for global-route repair set from the extraction; the repair on extracted parasitics at both corners and the reroute of what it touched, in the router's own session; a detailed route with no violation; LVS and the main DRC deck; every clock-domain crossing declared; the hand-off views with their read-back check; the project's own checks of unknown outputs after reset, idle power and scan shift, each passing on the final netlist and each with a self-test that fails on a bad input.

Open (each has its row in signoff/pending):

* Recovery, -3.487 ns on 1,393 endpoints. On the worst path the engine reset passes `fanout14586`, a 1 x buffer that drives 488 fF with 3.08 ns of slew, and then a chain of up to eight 1 x levels. Its number follows those of the global-route repair, so it was added by the repair on routed wires, which sized it before its nets had wires. The repair on routed wires needs estimated wires for the nets that it creates, and the reset tree needs buffers sized for its loads before routing.
* Setup, -0.914 ns on 58 endpoints (worst `u_gcor/sample_addr_q[6]` to `u_gcor/state[2]`), and hold, -0.035 ns on 8 endpoints at bank 6's BIST write-mask pins and in the guard correlator.
* Electrical, 39 slew and 7 capacitance misses, on the ring's capture-select gates and the same new reset buffers.
* Antenna, 3 nets on the BIST buses, at hold buffers that the repair on routed wires inserted.
* Clocks, port skew 0.793 ns at `u_gcor/best_pos[0]` (a port register of the guard correlator, clocked at 5.121 ns against a mean of 4.328 ns at the slow corner) and 310 ps of clock slew at `u_ring/sel_hot[2]`, which still hangs on a long net in the ring's tree.
* Global routing leaves an overflow of 1, on Metal3 at the west mouth of the middle channel.
* Insertion delay was not brought down. The gated groups' latest register sees 3.37 ns at typical (run r21), and the tree builder's balancing inserted 599 delay buffers.
* The capacitance per global-route micron that global-route repair uses tracks extracted timing less well than the capacitance per routed micron (top-20 path error 0.67 against 0.30 ns on r17's database); the better values are not in the flow yet.
* The six surviving mutants are argued unobservable from the RTL, but no equivalence check has closed on any of them: three reach their own module's ports, and three had no verdict within 22 minutes to an hour (testbench notes, Equivalence checks).
* The third round of RTL path fixes on the branch `rtl-timing3` (commit d34792e) is not merged. The frozen RTL meets the placement target with the full setup repair, so the freeze stands.
* The release was not built from a clean checkout. `make signoff` ran in the working tree that built r21, whose placement is r20's, because a full rebuild takes about four hours; the content keys show that no input up to placement changed between them.

## Release 1.0

Release 1.0 is the routed database of run r21, built by the flow of commit ed33c83. Later commits change documents, the testbench (the `early_late` run), the view scripts and make targets, but no file that a layout stage reads. `signoff run signoff/hopeite_acq.toml --release` on it, at commit 3428263, reports `SIGNOFF FAIL`: 25 checks pass, among them LVS, the main DRC deck, routing, IR drop, crossings, equivalence, bench and mutants, and antenna, slack, clocks and electrical fail with the figures above, as does the sign-off's record item, which had no row in `runs/signoff.csv` yet. The whole run with `--record` that followed ended `SIGNOFF OPEN`, with the same 25 passes and every miss under its row in signoff/pending, and wrote `runs/signoff.csv` (run record r21). The views for the chip owner are built by `make views` into `build/hopeite_acq/views` and read back by `make check-views`, and the integration notes give their corners and the power figures.

## Building and testing

The project needs these tools on the path: `make`, `python3`, Yosys with `read_slang`, OpenROAD, the OpenROAD flow scripts in `$FLOW_HOME` (default `/opt/orfs/flow`), the IHP SG13G2 kit in `$PDK_ROOT` (default `/opt/pdk`), Verilator, Icarus Verilog, and the machine's `signoff` command. `signoff` is the project's sign-off, and only a `SIGNOFF PASS` from it counts as signed off.

The test command, which CI runs through `.ci/run`, is

    make ci THREADS=8

It runs the reference model's self-test, `signoff run signoff/hopeite_acq.toml --only lock,design,bench,mutants`, the flow through placement with its gate checks (an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply fails it), the early sign-off of the placed database, and the floorplan and scan check with its self-test. Outside a checkout that holds the locked limits, the `lock` item reads N/A.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route` (global and detailed routing with their repair and antenna rounds), `eco` (the repair on freshly extracted wires at both corners and the reroute of what it touched, in a session of its own), `final` (routed, filled GDS in `build/hopeite_acq/results/6_final.gds`), `signoff` (the whole sign-off run), `clock-report` (latency, skew and clock slew by clock group), `views`, `check-views` and `check-views-selftest` (the hand-off views and their read-back check), `power-figures`, `check-mutant-equiv` and `check-mutant-equiv-selftest`. Each stage reruns when the content of its inputs changes and saves its database for the next. The project's own checks are `make check-four-state`, `check-idle-power`, `check-scan-shift` (with `SCAN_NETLIST=` for a netlist other than the final one) and a `-selftest` target for each. `build/` may be a link to a scratch folder.
