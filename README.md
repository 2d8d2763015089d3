# hopeite-acq

hopeite-acq is the acquisition and handover engine of a hybrid satellite-terrestrial broadcast receiver. It takes two live sample streams, keeps a snapshot of one of them in eight SRAM banks, searches the snapshot or the live stream for the 64-chip unique word over 12 frequency hypotheses with four correlator lanes, tracks timing and frequency on both streams, measures the guard-interval correlation of the ring's stream, and tells the demodulator when to hand over from one path to the other. It is hardened flat as one level, `hopeite_acq`, on IHP SG13G2, with `acq_clk` at 137.14 MHz, an APB slave on `pclk` and eight `RM_IHPSG13_1P_256x64_c2_bm_bist` macros.

![Routed layout of run r30](runs/r30_route.png)

The picture is the routed and filled layout of run r30, built by `make final` in a clean checkout (run r25 built that checkout from an empty build folder; runs r26 to r30 changed only the ECO stage and the content keys kept every stage before it), with the frozen RTL: the SRAMs in the south-east, two columns by four rows, the ring and the guard correlator in the strip west of them, and the logic above. The design is described in `doc/`: the specification (formats, schedule, tracking, handover, ring, floorplan), the interface (ports and registers), the review table and the integration notes for the chip owner. Every layout run that decided something is recorded in the run records in `runs/`.

**The block is signed off.** `signoff run signoff/hopeite_acq.toml --record` on run r30, the layout of the committed flow, ends `SIGNOFF PASS hopeite_acq` in `func`, `shift` and `bist` at the slow, typical and fast corners, with signoff/pending empty (29 checks passed, among them slack 60 of 60, clocks 24 of 24, electrical 28 of 28, antenna, LVS 10 of 10, the main DRC deck 3 of 3, routing, IR drop, crossings, equivalence, bench, mutants and gate-level simulation). The project's own scan shift, four-state and idle-power checks pass on its final netlist. Release 1.0 is still run r21's database (commit ed33c83); r30 has not been released.

## Targets and results

Slack is at the slow corner for setup and at the fast corner for hold, with the scan flops, clock gates, 5% derates and the clock uncertainty in. The RTL is frozen at the RTL of commit 2028c6d (specification, Floorplan), and every run below uses it. Run r30 is `make final` at 8 threads with the flow of commit 560c652 in the clean checkout of run r25, whose stages up to detailed routing the content keys kept, so it ran the ECO stage (four rounds) and the final stage, then the whole sign-off run with `--record` and signoff/pending empty. Runs r26 to r29 are the same checkout with the flows of commits 9953dc5, 741c199, cbb5eb3 and 2b4fd10; r29, the same flow with three rounds, also signed off, with hold +0.007 ns. Run r25 is `make final` at 8 threads in that checkout from an empty build folder, from synthesis to the filled GDS, with the flow of commit f245f03, and the whole sign-off run with `--record` on it. Run r24 is the same flow up to commit c136b43, whose route stage still ran a repair on routed wires in the router's session, built in another working tree. Run r22 is the placement that `.ci/run` made on a clean clone of commit 3428263. The sign-off run leaves out the kit's extra DRC rules (`[decks] extra_rules = false`), as a release of a design over 10,000 cells leaves them out, so it runs the main deck only, and it does not check density. The run records in `runs/` give each run's commit and reports.

| item | target | measured | run | state |
|---|---|---|---|---|
| clock | `acq_clk` 137.14 MHz, `pclk` 50 MHz | placed fmax 137.36 MHz (`acq_clk`), 186.4 MHz (`pclk`) | r22 | met after placement |
| setup WNS after placement | no worse than about -0.36 ns | +0.011 ns (TNS 0) | r22 | met |
| hold WNS after placement | not negative | +0.036 ns | r22 | met |
| setup and hold after the clock tree | not negative | -0.14 ns and +0.04 ns on placement parasitics, 669 hold buffers | r25 | setup open |
| clock latency | as low as the design allows | latest register 2.55 ns at typical (3.37 ns in r21), 3.2 delay buffers per register at the slow corner against 9.5 before | r25, r24 | lowered |
| clock tree fanout | at most 8 | sign-off's fanout items pass | r25 | met |
| global route overflow | 0 | 0 after thirty rounds of the main pass; the ECO rounds' incremental reroutes report congestion, which their detailed routes clear | r25, r30 | met before the ECO stage, open after it |
| detailed route | no violations | 0 after the route stage (seven rounds, two antenna rounds) and after each ECO round (four rounds, each routed to 0 in five to seven rounds, then antenna rounds to 0 nets); sign-off's routing check passes (6 of 6) | r25, r30 | met |
| repair on extracted wires | a scripted stage on the routed database | the ECO stage, four rounds in `make final`: extraction in a session of its own, repair at both corners with weak drivers of long wires buffered and unchanged cells locked, clock nets split behind their strongest buffer, then a reroute of the 1,369, 130, 52 and 13 nets it touched, the last round changing no clock net; setup read -1.117, -0.230, +0.161 and +0.161 ns before rounds 1 to 4 | r30 | met |
| routed, filled GDS | from `make` | written by `make final` in a clean checkout | r25, r30 | exists |
| static IR drop | at most 3% | sign-off's IR item passes (2 of 2) | r30 | met |
| setup slack, sign-off | not negative | +0.161 ns at the slow corner, `u_lane3/add_sum_i[8]`; recovery +0.727 ns. r29 and r28: +0.161 ns; r26: -0.404 ns | r30 | met |
| hold, sign-off | not negative | +0.044 ns at the fast corner, bank 6's `A_DIN[3]`; +0.220 ns at the slow corner; removal +0.386 ns. r29: +0.007 ns; r28: +0.083 ns; r26: -0.110 ns | r30 | met |
| electrical, sign-off | Liberty and SDC limits | no pin over slew, capacitance or fanout in any mode or corner, and a buffer at every switching input (28 of 28 items) | r30 | met |
| clocks, sign-off | port skew at most 0.5 ns, clock slew at most 150 ps | port skew 0.406 ns at the slow corner (r29 the same; `u_ring/bist_bm_q[44]` at 3.638 ns against a mean of 3.232 ns; r28: 0.748 ns, r26: 0.377 ns), `pclk` 0.211 ns; clock slew 103.8 ps at typical, 0 of 9,828 pins over | r30 | met |
| antenna, sign-off | no violation | no net | r30 | met |
| crossings, sign-off | every crossing listed | 10 of 10 items | r30 | met |
| LVS, sign-off | clean | every item, 10 of 10 | r30 | met |
| DRC, sign-off | clean, main deck | main deck: no marker, 3 of 3 items | r30 | met |
| cells | about 33,000 (sign-off bar 99,000) | 89,002 after placement, of which 76,767 logic and 9,828 flops | r22 | see the specification, Lanes |
| standard-cell area | | 1.332 mm2 after placement, 1.449 mm2 after the route stage, 1.474 mm2 after the ECO stage (r30) | r22, r25, r30 | |
| utilization | 52% | 50.2% after placement | r22 | met |
| outline | at most 4,232,000 um2, 52% at about 1.6:1 | die 2,591.52 by 1,632.96 um (4,231,848 um2), core 2,571.36 by 1,610.28 um | frozen | met |
| scan chains | 8 on `acq_clk`, 1 on `pclk`, balanced | 1,123 or 1,124 flops on `acq_clk`, 842 on `pclk` | r25 | met |
| scan shift simulation | every chain shifts, no SRAM enable rises | PASS on r30's final netlist, nine chains at their traced lengths | r30 | met |
| unknown outputs after reset (Icarus) | no unknown control output | PASS on the RTL, the synthesized netlist and r30's final netlist | r30 | met |
| idle power | standard cells at most 15% of full load | 2.92% at typical (2.470 of 84.695 mW of standard-cell power, clock tree 2.025 mW of the idle figure), on r30's final netlist with the sign-off's typical parasitics | r30 | met |
| bench | pass | 16 of 16 items, twelve runs | r30 | met |
| offset throughput | 48/L = 12 cycles | `search_offset_cycles` 12, `offset_cycles` 13.846 | r25 | met |
| tracking latency | at most 10 cycles | `track_latency_cycles` 9 | r25 | met |
| coverage | lines and branches at least 90% | sign-off's coverage item passed (3 of 3) | r25 | met |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20; each of the six survivors proven unobservable by a formal equivalence check (`make check-mutant-equiv`, testbench notes, Equivalence checks) | r25 | met |

## Closed and open

Closed: the specification, interface, review table and integration notes; the bit-exact reference model; the full-size RTL with every unit of the plan, frozen with its outline; the self-checking testbench with twelve runs; a formal equivalence proof for each of the six surviving mutants; constraints by mode; the flow through placement with its gate checks, meeting the placement target; the scan chains stitched by placement; a clock tree whose root gates and inner clock gates each drive a strong buffer, built on a clock wire estimate taken from the extraction, with the gated groups balanced and the capture groups' trees kept in their channels; wire parasitics for global-route repair set from the extraction; a detailed route with no violation; LVS and the main DRC deck; every clock-domain crossing declared; the hand-off views with their read-back check; the project's own checks of unknown outputs after reset, idle power and scan shift, each with a self-test that fails on a bad input; a layout built by `make final` from a clean checkout (r25); a repair on extracted wires in the flow, as an ECO stage of its own (r26); electrical limits, antenna rules, port skew and clock slew met at sign-off (r26, r29); weak drivers of long wires buffered and unchanged cells locked in the ECO stage, with setup and hold met at sign-off (r28); clock nets split behind their strongest buffer, with port skew met again (r29); `SIGNOFF PASS` on run r29 and, with a fourth ECO round that leaves the clock nets alone and hold at +0.044 ns, on run r30, each with signoff/pending empty and the project's own checks passing on its final netlist.

Open (signoff/pending is empty):

* Hold at the fast corner keeps 44 ps of margin at sign-off in r30, at bank 6's `A_DIN[3]`; the ECO stage's hold margin of 0.1 ns read +0.023 ns on the final layout with the stage's own timing script (run record r30).
* Global routing reports congestion again in the ECO rounds' incremental reroutes; their detailed routes clear it.
* Global placement gives a different layout in a checkout at another path, so `make` repeats a layout exactly only in the same checkout path (r24 and r25 come from the same inputs up to placement).
* The third round of RTL path fixes on the branch `rtl-timing3` (commit d34792e) is not merged. The frozen RTL meets the placement target with the full setup repair, so the freeze stands.

## Release 1.0

Release 1.0 is the routed database of run r21, built by the flow of commit ed33c83. Run r30, the layout of the current flow and signed off, has not been released. `signoff run signoff/hopeite_acq.toml --release` on release 1.0, at commit 3428263, reports `SIGNOFF FAIL`: 25 checks pass, among them LVS, the main DRC deck, routing, IR drop, crossings, equivalence, bench and mutants, and antenna, slack, clocks and electrical fail with the figures of run record r21, as does the sign-off's record item, which had no row in `runs/signoff.csv` yet. The whole run with `--record` that followed ended `SIGNOFF OPEN`, with the same 25 passes and every miss under its row in signoff/pending, and wrote `runs/signoff.csv` (run record r21). The views for the chip owner are built by `make views` into `build/hopeite_acq/views` and read back by `make check-views`, and the integration notes give their corners and the power figures.

## Building and testing

The project needs these tools on the path: `make`, `python3`, Yosys with `read_slang`, OpenROAD, the OpenROAD flow scripts in `$FLOW_HOME` (default `/opt/orfs/flow`), the IHP SG13G2 kit in `$PDK_ROOT` (default `/opt/pdk`), Verilator, Icarus Verilog, and the machine's `signoff` command. `signoff` is the project's sign-off, and only a `SIGNOFF PASS` from it counts as signed off.

The test command, which CI runs through `.ci/run`, is

    make ci THREADS=8

It runs the reference model's self-test, `signoff run signoff/hopeite_acq.toml --only lock,design,bench,mutants`, the flow through placement with its gate checks (an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply fails it), the early sign-off of the placed database, and the floorplan and scan check with its self-test. Outside a checkout that holds the locked limits, the `lock` item reads N/A.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route` (global routing with its repair, detailed routing with its antenna rounds), `eco` (the repair on routed wires: each of its rounds extracts the layout in a session of its own, repairs setup, hold, slew, capacitance, slow clock nets and bare inputs on those parasitics at both corners, and routes again what the repair touched, with antenna rounds; the last round places the fill cells, and its database is the one that `final` starts from; each round but the last first splits clock nets that read over their slew limit behind an `sg13g2_buf_16`), `final` (routed, filled GDS in `build/hopeite_acq/results/6_final.gds`), `signoff` (the whole sign-off run, then the project's own four-state, scan shift and idle-power checks on the final netlist and the sign-off's typical parasitics; it fails when any of them fails), `clock-report` (latency, skew and clock slew by clock group), `views`, `check-views` and `check-views-selftest` (the hand-off views and their read-back check), `power-figures`, `check-mutant-equiv` and `check-mutant-equiv-selftest`. Each stage reruns when the content of its inputs changes and saves its database for the next. The project's own checks are `make check-four-state`, `check-idle-power`, `check-scan-shift` (with `SCAN_NETLIST=` for a netlist other than the final one) and a `-selftest` target for each. `build/` may be a link to a scratch folder.
