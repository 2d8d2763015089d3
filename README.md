# hopeite-acq

hopeite-acq is the acquisition and handover engine of a hybrid satellite-terrestrial broadcast receiver. It takes two live sample streams, keeps a snapshot of one of them in eight SRAM banks, searches the snapshot or the live stream for the 64-chip unique word over 12 frequency hypotheses with four correlator lanes, tracks timing and frequency on both streams, measures the guard-interval correlation of the ring's stream, and tells the demodulator when to hand over from one path to the other. It is hardened flat as one level, `hopeite_acq`, on IHP SG13G2, with `acq_clk` at 137.14 MHz, an APB slave on `pclk` and eight `RM_IHPSG13_1P_256x64_c2_bm_bist` macros.

![Routed layout of run r25](runs/r25_route.png)

The picture is the routed and filled layout of run r25, built by `make final` from an empty build folder in a clean checkout, with the frozen RTL: the SRAMs in the south-east, two columns by four rows, the ring and the guard correlator in the strip west of them, and the logic above. The design is described in `doc/`: the specification (formats, schedule, tracking, handover, ring, floorplan), the interface (ports and registers), the review table and the integration notes for the chip owner. Every layout run that decided something is recorded in the run records in `runs/`.

**The block is not signed off.** The sign-off command reports the misses listed under Open below on run r25, the layout of the committed flow. Release 1.0 is still run r21's database (commit ed33c83).

## Targets and results

Slack is at the slow corner for setup and at the fast corner for hold, with the scan flops, clock gates, 5% derates and the clock uncertainty in. The RTL is frozen at the RTL of commit 2028c6d (specification, Floorplan), and every run below uses it. Run r25 is `make final` at 8 threads in a clean checkout, from synthesis to the filled GDS, with the flow of commit f245f03, and the whole sign-off run with `--record` on it. Run r24 is the same flow up to commit c136b43, whose route stage still ran a repair on routed wires in the router's session, built in another working tree. Run r22 is the placement that `.ci/run` made on a clean clone of commit 3428263. The sign-off run leaves out the kit's extra DRC rules (`[decks] extra_rules = false`), as a release of a design over 10,000 cells leaves them out, so it runs the main deck only, and it does not check density. The run records in `runs/` give each run's commit and reports.

| item | target | measured | run | state |
|---|---|---|---|---|
| clock | `acq_clk` 137.14 MHz, `pclk` 50 MHz | placed fmax 137.36 MHz (`acq_clk`), 186.4 MHz (`pclk`) | r22 | met after placement |
| setup WNS after placement | no worse than about -0.36 ns | +0.011 ns (TNS 0) | r22 | met |
| hold WNS after placement | not negative | +0.036 ns | r22 | met |
| setup and hold after the clock tree | not negative | -0.14 ns and +0.04 ns on placement parasitics, 669 hold buffers | r25 | setup open |
| clock latency | as low as the design allows | latest register 2.55 ns at typical (3.37 ns in r21), 3.2 delay buffers per register at the slow corner against 9.5 before | r25, r24 | lowered |
| clock tree fanout | at most 8 | sign-off's fanout items pass | r25 | met |
| global route overflow | 0 | 0 after thirty rounds of the main pass; the incremental reroutes after the repair report congestion again (2 in a full reroute of r23's repaired database) | r25, r23 | met before repair, open after |
| detailed route | no violations | 0 after seven rounds and two antenna rounds; sign-off's routing check passes | r25 | met |
| repair on extracted wires | a scripted stage on the routed database | `make eco` repairs (setup -1.117 to -0.151 ns, hold to +0.050 ns on its estimate) but the router stops on its own wires to off-grid pins (DRT-1010), so it is not in the flow | r25 | open |
| routed, filled GDS | from `make` | written by `make final` in a clean checkout | r25 | exists |
| static IR drop | at most 3% | sign-off's IR item passes | r25 | met |
| setup slack, sign-off | not negative | -1.117 ns (TNS -12.5 ns, 51 endpoints), `u_ring/sel_hot[1]` to `u_ring/read_data[46]`; recovery met (r24: -1.193 ns on 8 endpoints with the repair in the router's session) | r25 | open |
| hold, sign-off | not negative | -0.124 ns at the fast corner (16 endpoints), -0.080 ns at the slow one, worst `u_gcor/history[11]` to the scan input of `u_ring/tag_p2[0]` | r25 | open |
| electrical, sign-off | Liberty and SDC limits | 18 pins over the slew limit at the slow corner (worst 3.60 ns at `u_ring/wire13056/A`, driven by `u_ring/_1559_`), 10 over capacitance (worst 521 fF at `u_ring/bist_din_q[17]`) | r25 | open |
| clocks, sign-off | port skew at most 0.5 ns, clock slew at most 150 ps | port skew 0.552 ns at the slow corner (22 of 377 port registers over, worst `u_ring/bist_bm_q[44]` at 3.787 ns against a mean of 3.236 ns); clock slew passes. r24 met both (worst clock slew 115 ps at typical) | r25, r24 | open |
| antenna, sign-off | no violation | 3 nets on the SRAM write-data bus, worst ratio 284 on Metal2 at the hold buffer `u_ring/hold12769` | r25 | open |
| crossings, sign-off | every crossing listed | 10 of 10 items | r25 | met |
| LVS, sign-off | clean | every item, 10 of 10 | r25 | met |
| DRC, sign-off | clean, main deck | main deck: no marker, 3 of 3 items | r25 | met |
| cells | about 33,000 (sign-off bar 99,000) | 89,002 after placement, of which 76,767 logic and 9,828 flops | r22 | see the specification, Lanes |
| standard-cell area | | 1.332 mm2 after placement, 1.449 mm2 after routing | r22, r25 | |
| utilization | 52% | 50.2% after placement | r22 | met |
| outline | at most 4,232,000 um2, 52% at about 1.6:1 | die 2,591.52 by 1,632.96 um (4,231,848 um2), core 2,571.36 by 1,610.28 um | frozen | met |
| scan chains | 8 on `acq_clk`, 1 on `pclk`, balanced | 1,123 or 1,124 flops on `acq_clk`, 842 on `pclk` | r25 | met |
| scan shift simulation | every chain shifts, no SRAM enable rises | PASS on r25's final netlist, nine chains at their traced lengths | r25 | met |
| unknown outputs after reset (Icarus) | no unknown control output | PASS on the RTL, the synthesized netlist and r25's final netlist | r25 | met |
| idle power | standard cells at most 15% of full load | 2.95% at typical (2.471 of 83.808 mW of standard-cell power, clock tree 2.026 mW of the idle figure), on r25's final netlist with the sign-off's typical parasitics | r25 | met |
| bench | pass | 16 of 16 items, twelve runs | r25 | met |
| offset throughput | 48/L = 12 cycles | `search_offset_cycles` 12, `offset_cycles` 13.846 | r25 | met |
| tracking latency | at most 10 cycles | `track_latency_cycles` 9 | r25 | met |
| coverage | lines and branches at least 90% | sign-off's coverage item passed (3 of 3) | r25 | met |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20; each of the six survivors proven unobservable by a formal equivalence check (`make check-mutant-equiv`, testbench notes, Equivalence checks) | r25 | met |

## Closed and open

Closed: the specification, interface, review table and integration notes; the bit-exact reference model; the full-size RTL with every unit of the plan, frozen with its outline; the self-checking testbench with twelve runs; a formal equivalence proof for each of the six surviving mutants; constraints by mode; the flow through placement with its gate checks, meeting the placement target; the scan chains stitched by placement; a clock tree whose root gates and inner clock gates each drive a strong buffer, built on a clock wire estimate taken from the extraction, with the gated groups balanced and the capture groups' trees kept in their channels; wire parasitics for global-route repair set from the extraction; a detailed route with no violation; LVS and the main DRC deck; every clock-domain crossing declared; the hand-off views with their read-back check; the project's own checks of unknown outputs after reset, idle power and scan shift, each with a self-test that fails on a bad input; a layout built by `make final` from a clean checkout (r25).

Open (each has its row in signoff/pending):

* There is no repair on extracted wires in the flow. In the router's own session the repair's incremental reroute crashed with signal 11 in two of three runs (r23, r25; r24 completed and brought setup to -1.193 ns on 8 endpoints). In a session of its own (`make eco`) the repair works on the extracted wires, but the detailed router then reads its own wires to off-grid SRAM and port pins as non-orthogonal and stops (DRT-1010) in all four forms tried (run record r25). The next step is to find what the one successful replay (r23's database, written in the router's session before its repair) had that r24's and r25's databases lack, or to keep the router's pin access away from off-grid geometry.
* Setup and hold (r25: setup -1.117 ns on 51 endpoints, hold -0.124 ns on 16 at the fast corner). The worst setup paths run through the ring's capture-select gates on long channel wires.
* Electrical (r25: 18 slew and 10 capacitance misses). Gates that the kit has in one size only (`sg13g2_o21ai_1`) drive long channel wires, and the repair's rebuffering gives up on them (RSZ-0075). The ECO stage puts a strong buffer after each such driver, but it cannot finish.
* Antenna (r25: 3 nets on the SRAM write-data bus, worst ratio 284), left by the route stage's two antenna rounds. The ECO stage has no antenna round, because a second detailed route in its session stops with DRT-1010.
* Clocks, port skew 0.552 ns on 22 of 377 port registers (r25). The same flow met it in r24, so nothing in the tree steers the port registers toward the mean, and the result depends on the layout.
* Global routing reports congestion again after the incremental reroutes of its repair (an overflow of 2 in a full reroute of r23's repaired database); the detailed router clears it.
* Global placement gives a different layout in a checkout at another path, so `make` repeats a layout exactly only in the same checkout path (r24 and r25 come from the same inputs up to placement).
* The third round of RTL path fixes on the branch `rtl-timing3` (commit d34792e) is not merged. The frozen RTL meets the placement target with the full setup repair, so the freeze stands.

## Release 1.0

Release 1.0 is the routed database of run r21, built by the flow of commit ed33c83. Run r25, the layout of the current flow, has not been released. Later commits change documents, the testbench (the `early_late` run), the view scripts and make targets, but no file that a layout stage reads. `signoff run signoff/hopeite_acq.toml --release` on it, at commit 3428263, reports `SIGNOFF FAIL`: 25 checks pass, among them LVS, the main DRC deck, routing, IR drop, crossings, equivalence, bench and mutants, and antenna, slack, clocks and electrical fail with the figures above, as does the sign-off's record item, which had no row in `runs/signoff.csv` yet. The whole run with `--record` that followed ended `SIGNOFF OPEN`, with the same 25 passes and every miss under its row in signoff/pending, and wrote `runs/signoff.csv` (run record r21). The views for the chip owner are built by `make views` into `build/hopeite_acq/views` and read back by `make check-views`, and the integration notes give their corners and the power figures.

## Building and testing

The project needs these tools on the path: `make`, `python3`, Yosys with `read_slang`, OpenROAD, the OpenROAD flow scripts in `$FLOW_HOME` (default `/opt/orfs/flow`), the IHP SG13G2 kit in `$PDK_ROOT` (default `/opt/pdk`), Verilator, Icarus Verilog, and the machine's `signoff` command. `signoff` is the project's sign-off, and only a `SIGNOFF PASS` from it counts as signed off.

The test command, which CI runs through `.ci/run`, is

    make ci THREADS=8

It runs the reference model's self-test, `signoff run signoff/hopeite_acq.toml --only lock,design,bench,mutants`, the flow through placement with its gate checks (an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply fails it), the early sign-off of the placed database, and the floorplan and scan check with its self-test. Outside a checkout that holds the locked limits, the `lock` item reads N/A.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route` (global routing with its repair, detailed routing with its antenna rounds), `eco` (the repair on routed wires: each of its rounds extracts the layout in a session of its own, repairs setup, hold, slew, capacitance, slow clock nets and bare inputs on those parasitics at both corners, and routes again what the repair touched, with antenna rounds; the last round places the fill cells, and its database is the one that `final` starts from), `final` (routed, filled GDS in `build/hopeite_acq/results/6_final.gds`), `signoff` (the whole sign-off run), `clock-report` (latency, skew and clock slew by clock group), `views`, `check-views` and `check-views-selftest` (the hand-off views and their read-back check), `power-figures`, `check-mutant-equiv` and `check-mutant-equiv-selftest`. Each stage reruns when the content of its inputs changes and saves its database for the next. The project's own checks are `make check-four-state`, `check-idle-power`, `check-scan-shift` (with `SCAN_NETLIST=` for a netlist other than the final one) and a `-selftest` target for each. `build/` may be a link to a scratch folder.
