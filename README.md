# hopeite-acq

hopeite-acq is the acquisition and handover engine of a hybrid satellite-terrestrial broadcast receiver. It takes two live sample streams, keeps a snapshot of one of them in eight SRAM banks, searches the snapshot or the live stream for the 64-chip unique word over 12 frequency hypotheses with four correlator lanes, tracks timing and frequency on both streams, measures the guard-interval correlation of the ring's stream, and tells the demodulator when to hand over from one path to the other. It is hardened flat as one level, `hopeite_acq`, on IHP SG13G2, with `acq_clk` at 137.14 MHz, an APB slave on `pclk` and eight `RM_IHPSG13_1P_256x64_c2_bm_bist` macros.

![Routed layout of run r31](runs/r31_route.png)

The picture is the routed and filled layout of run r31, built by `make final` at 12 threads from an empty build folder in a clean checkout of commit c16f940: the SRAMs in the south-east, two columns by four rows, the ring and the guard correlator in the strip west of them, and the logic above. Its RTL is that of commit 8dba909, the frozen RTL with the reset handshake between the domains, the rule for a tracking load against an update in flight and the end of a zero-count search start at its own edge (specification, Floorplan). The design is described in `doc/`: the specification (formats, schedule, tracking, handover, ring, floorplan), the interface (ports and registers), the review table and the integration notes for the chip owner. Every layout run that decided something is recorded in the run records in `runs/`.

**The block is signed off.** `make signoff SIGNOFF_ARGS=--record THREADS=12` on run r31 ran `signoff run signoff/hopeite_acq.toml --record` on the layout that `make final` had just built, and it ended `SIGNOFF PASS hopeite_acq` in `func`, `shift` and `bist` at the slow, typical and fast corners, with signoff/pending empty (29 checks passed, among them slack 63 of 63, clocks 24 of 24, electrical 28 of 28, antenna, LVS 10 of 10, the main DRC deck 3 of 3, routing, IR drop, crossings 14 of 14, equivalence, bench, mutants and gate-level simulation). The same target then ran the project's own four-state, scan shift and idle-power checks on the final netlist, and each passed. Release 1.0 is still run r21's database (commit ed33c83), and r31 has not been released.

## Targets and results

Slack is at the slow corner for setup and at the fast corner for hold, with the scan flops, clock gates, 5% derates and the clock uncertainty in. Run r31 is `make final` at 12 threads from an empty build folder in a clean checkout of commit c16f940, from synthesis to the filled GDS (the flow of run r30, with the RTL of commit 8dba909 and the constraints of commit 041d953), followed by `make signoff` with `--record`. Run r32 is the placement that `.ci/run` made on a clean clone of the same commit. Runs up to r30 used the frozen RTL of commit 2028c6d, and their records stay in `runs/`. The sign-off run leaves out the kit's extra DRC rules (`[decks] extra_rules = false`), as a release of a design over 10,000 cells leaves them out, so it runs the main deck only, and it does not check density.

| item | target | measured | run | state |
|---|---|---|---|---|
| clock | `acq_clk` 137.14 MHz, `pclk` 50 MHz | placed fmax 137.17 MHz (`acq_clk`), 215.06 MHz (`pclk`) | r32 | met after placement |
| setup WNS after placement | no worse than about -0.36 ns | +0.001 ns (TNS 0) | r32 | met |
| hold WNS after placement | not negative | +0.026 ns | r32 | met |
| setup and hold after the clock tree | not negative | -0.21 ns (TNS -0.31 ns) and +0.05 ns on placement parasitics; +0.066 ns and +0.044 ns after the global-route repair | r31 | setup open after the tree, met after global route |
| clock latency | as low as the design allows | 2.56 to 3.46 ns for `acq_clk` at the slow corner in the timing model (3.30 to 4.46 ns in r20) | r31 | lowered |
| clock tree fanout | at most 8 | sign-off's fanout items pass | r31 | met |
| global route overflow | 0 | 0 after thirty rounds of the main pass; the ECO rounds' incremental reroutes allow congestion, and their detailed routes clear it | r31 | met before the ECO stage, open after it |
| detailed route | no violations | 0 after the route stage (ten rounds, two antenna rounds) and after each ECO round (four rounds, each to 0, then antenna rounds to 0 nets); sign-off's routing check passes (6 of 6) | r31 | met |
| repair on extracted wires | a scripted stage on the routed database | the ECO stage, four rounds in `make final`: setup read -1.262, -0.141, +0.150 and +0.150 ns before rounds 1 to 4, which reported 1,099, 110, 28 and 0 nets routed again (the last count reads low, see the run record) | r31 | met |
| routed, filled GDS | from `make` | written by `make final` in a clean checkout from an empty build folder | r31 | exists |
| static IR drop | at most 3% | sign-off's IR item passes (2 of 2): 0.078% on `VDD` and 0.060% on `VSS` with ideal supplies at the TopMetal1 pins; the flow's own analysis with its 192 mW estimate reads 2.32% and 2.34% | r31 | met |
| setup slack, sign-off | not negative | +0.150 ns at the slow corner, `u_lane0/add_sum_i[12]`; recovery +0.163 ns (`u_lane1/add_carry_i[4]` from the reset synchronizer); shift mode +12.758 ns, `scan_en` to `u_apb_regs/hold_uw[113]` | r31 | met |
| hold, sign-off | not negative | +0.067 ns at the fast corner, the scan input of `u_ring/wptr[7]`; +0.200 ns at the slow corner; removal +0.569 ns | r31 | met |
| electrical, sign-off | Liberty and SDC limits | no pin over slew, capacitance or fanout in any mode or corner, and a buffer at every switching input (28 of 28 items) | r31 | met |
| clocks, sign-off | port skew at most 0.5 ns, clock slew at most 150 ps | port skew 0.363 ns at the slow corner (`u_ring/bist_din_q[10]` at 3.452 ns against a mean of 3.089 ns), `pclk` 0.230 ns; clock slew 81.3 ps at typical, 0 of 9,854 pins over | r31 | met |
| antenna, sign-off | no violation | no net | r31 | met |
| crossings, sign-off | every crossing listed | 14 of 14 items | r31 | met |
| LVS, sign-off | clean | every item, 10 of 10 | r31 | met |
| DRC, sign-off | clean, main deck | main deck: no marker, 3 of 3 items | r31 | met |
| cells | about 33,000 (sign-off bar 99,000) | 84,412 after synthesis; 88,746 after placement, of which 76,509 logic and 9,854 flops | r31, r32 | see the specification, Lanes |
| standard-cell area | | 1.331 mm2 after placement, 1.463 mm2 on the final layout (sign-off's figure) | r32, r31 | |
| utilization | 52% | 50.2% after placement | r32 | met |
| outline | at most 4,232,000 um2, 52% at about 1.6:1 | die 2,591.52 by 1,632.96 um (4,231,848 um2), core 2,571.36 by 1,610.28 um | frozen | met |
| scan chains | 8 on `acq_clk`, 1 on `pclk`, balanced | 1,126 or 1,127 flops on `acq_clk`, 845 on `pclk` | r31 | met |
| scan shift simulation | every chain shifts, no SRAM enable rises | PASS on r31's final netlist, nine chains at their traced lengths (1,126 or 1,127 and 845), `A_MEN`, `A_BIST_EN` and `A_BIST_MEN` of every SRAM held at 0 | r31 | met |
| unknown outputs after reset (Icarus) | no unknown control output | PASS on the RTL, the synthesized netlist and r31's final netlist | r31 | met |
| idle power | standard cells at most 15% of full load | 2.66% at typical (2.262 of 85.002 mW of standard-cell power, clock tree 1.792 mW of the idle figure), on r31's final netlist with the sign-off's typical parasitics | r31 | met |
| bench | pass | 16 of 16 items, twelve runs | r31 | met |
| offset throughput | 48/L = 12 cycles | `search_offset_cycles` 12, `offset_cycles` 13.846 | r31 | met |
| tracking latency | at most 10 cycles | `track_latency_cycles` 9 | r31 | met |
| coverage | lines and branches at least 90% | sign-off's coverage item passed (3 of 3) | r31 | met |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 16 of 20 (sign-off 1.6d); each of the six survivors proven unobservable by a formal equivalence check (`make check-mutant-equiv`, testbench notes, Surviving mutants) | r31 | met |

## Closed and open

Closed: the specification, interface, review table and integration notes; the bit-exact reference model; the full-size RTL with every unit of the plan, frozen with its outline, and the three repairs that failing tests asked for (the reset handshake between the domains, the rule for a tracking load against an update in flight, and the end of a zero-count search start at its own edge); the self-checking testbench with twelve runs, among them the tests that fail on the frozen RTL and pass on the repaired one; a formal equivalence proof for each of the six surviving mutants; constraints by mode, with `scan_en`, `scan_mode` and `bist_en` timed in the sign-off modes; the flow through placement with its gate checks; the scan chains stitched by placement; the clock tree with its root and inner gate buffers; a detailed route with no violation; the repair on extracted wires as an ECO stage of four rounds; LVS and the main DRC deck; every clock-domain crossing declared; the hand-off views with their read-back check, rebuilt on r31; the project's own checks of unknown outputs after reset, idle power and scan shift, each with a self-test that fails on a bad input, run by `make signoff` after the sign-off command; and `SIGNOFF PASS` on run r31, built from an empty build folder in a clean checkout, with signoff/pending empty and the own checks passing on its final netlist.

No script or patch of an earlier ECO or metal change is left that this layout does not use: the ECO stage of the flow is the one that built r31.

Open (signoff/pending is empty):

* The ECO stage's count of nets routed again leaves out nets whose wires were already gone when it counts, so it can read low: r31's fourth round put one delay cell on `u_ring/u_banks.bank_din[29]` and reported 0, while that net was routed again (run record r31). The message needs mending.
* Global routing reports congestion again in the ECO rounds' incremental reroutes, which run with congestion allowed; their detailed routes clear it.
* `make` does not repeat a layout exactly. The floorplan stage's tie repair (the flow's `repair_tie_fanout`, 954 `sg13g2_tiehi` cells) creates its tie nets in an order that changes from run to run, and global placement then diverges. Three CI runs of the same layout inputs gave three different floorplan databases, two of them in the same clone path, and one equals r31's down to the placed database. r32's and r31's floorplan netlists were compared and differ only in the names of three tie nets (run record r32). The earlier reading that a layout repeats within one checkout path does not hold, and a rebuild of r31's inputs needs its own sign-off.
* The tracking-load sweep covers the terrestrial path with no search running, so a satellite load and the later discriminator steps that a running search brings are not swept (testbench notes, Not checked).
* A `COMMIT` that starts a search with `SEARCH_COUNT` 0 and clears `search_done` in the same write is not tested against the command order of the interface (Registers, `COMMIT`), in which the clear acts last.
* Two `acq_rst_n` pulses close together are not tested, and the `pclk` side may see them as one reset.

## Release 1.0

Release 1.0 is the routed database of run r21, built by the flow of commit ed33c83 with the frozen RTL. Run r31, the signed-off layout of the current RTL and flow, has not been released. `signoff run signoff/hopeite_acq.toml --release` on release 1.0, at commit 3428263, reports `SIGNOFF FAIL` with the figures of run record r21. The views for the chip owner are built by `make views` into `build/hopeite_acq/views` from the final routed database and read back by `make check-views`, and the integration notes give their figures and the power figures from r31.

## Building and testing

The project needs these tools on the path: `make`, `python3`, Yosys with `read_slang`, OpenROAD, the OpenROAD flow scripts in `$FLOW_HOME` (default `/opt/orfs/flow`), the IHP SG13G2 kit in `$PDK_ROOT` (default `/opt/pdk`), Verilator, Icarus Verilog, and the machine's `signoff` command. `signoff` is the project's sign-off, and only a `SIGNOFF PASS` from it counts as signed off.

The test command, which CI runs through `.ci/run`, is

    make ci THREADS=8

It runs the reference model's self-test, `signoff run signoff/hopeite_acq.toml --only lock,design,bench,mutants`, the flow through placement with its gate checks (an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply fails it), the early sign-off of the placed database, and the floorplan and scan check with its self-test. Outside a checkout that holds the locked limits, the `lock` item reads N/A.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route` (global routing with its repair, detailed routing with its antenna rounds), `eco` (the repair on routed wires: each of its rounds extracts the layout in a session of its own, repairs setup, hold, slew, capacitance, slow clock nets and bare inputs on those parasitics at both corners, and routes again what the repair touched, with antenna rounds; the last round places the fill cells, and its database is the one that `final` starts from; each round but the last first splits clock nets that read over their slew limit behind an `sg13g2_buf_16`), `final` (routed, filled GDS in `build/hopeite_acq/results/6_final.gds`), `signoff` (the whole sign-off run, then the project's own four-state, scan shift and idle-power checks on the final netlist and the sign-off's typical parasitics; it fails when any of them fails, and `SIGNOFF_ARGS=--record` has the sign-off run write `runs/signoff.csv`), `clock-report` (latency, skew and clock slew by clock group), `views`, `check-views` and `check-views-selftest` (the hand-off views and their read-back check), `power-figures`, `check-mutant-equiv` and `check-mutant-equiv-selftest`. Each stage reruns when the content of its inputs changes and saves its database for the next. The project's own checks are `make check-four-state`, `check-idle-power`, `check-scan-shift` (with `SCAN_NETLIST=` for a netlist other than the final one) and a `-selftest` target for each. `build/` may be a link to a scratch folder.
