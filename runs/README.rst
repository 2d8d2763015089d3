Runs
====

Each row is a layout run that decided something. Slack is at the slow corner (setup) and the fast corner (hold) with the flow's constraints, derates and uncertainty, read by the flow's own report after the stage named. Overflow is the global router's total. Area is standard cells without fill.

====  =======  =====================  ==========  =========  ==========  ========  =====  ============  ==========
run   commit   stage reached          setup WNS   setup TNS  hold WNS    overflow  DRC    cell area     cells
====  =======  =====================  ==========  =========  ==========  ========  =====  ============  ==========
r01   8bb4179  placement (CI)         -1.099 ns   -429.3 ns  -0.158 ns   (a)       none   1.254 mm2     81,293
r02   (b)      global route, failed   -2.83 ns    (c)        (c)         29,641    none   (c)           (c)
r03   8bb4179  placement, GR probe    -0.998 ns   -369.5 ns  -0.158 ns   21,433    none   1.254 mm2     81,263
r04   (d)      placement, GR probe    -0.737 ns   -162.5 ns  +0.076 ns   11,464    none   (c)           (c)
r05   9b44cce  clock tree, stopped    -0.965 ns   -220.5 ns  +0.051 ns   14,716    none   (c)           (c)
r06   6c21051  clock tree, stopped    -0.820 ns   -77.1 ns   +0.052 ns   10,895    none   1.331 mm2     87,891
r07   5ac7725  clock tree, stopped    -0.766 ns   -28.3 ns   +0.038 ns   9,873     none   1.332 mm2     87,995
r08   470217b  placement (CI)         -0.332 ns   -9.9 ns    +0.045 ns   (e)       none   1.332 mm2     87,999
r09   (f)      placement, GR probe    -0.843 ns   -69.2 ns   +0.046 ns   541       none   (c)           (c)
r10   5432ca8  placement (CI)         -1.092 ns   -165.6 ns  +0.045 ns   (g)       none   1.332 mm2     87,962
r11   2028c6d  placement (CI)         -0.867 ns   -34.8 ns   +0.045 ns   (h)       none   1.331 mm2     88,941
r12   e20088a  global route, stopped  -0.46 ns    -5.25 ns   +0.05 ns    (i)       none   (c)           (c)
r13   5454683  global route, stopped  -3.03 ns    -518.4 ns  +0.05 ns    (j)       none   (c)           (c)
r14   eae2c90  filled GDS, sign-off   -5.60 ns    -263.7 ns  -0.832 ns   840 (m)   342    (c)           (c)
r15   cb2ecfa  placement (CI)         -0.621 ns   -8.3 ns    +0.031 ns   (k)       none   1.332 mm2     88,970
r16   c860f0a  filled GDS, sign-off   -2.54 ns    -122.4 ns  -0.092 ns   2 (n)     0 (p)  (q)           (q)
r17   5da303a  placement (CI)         +0.014 ns   0.0 ns     +0.046 ns   (r)       none   1.332 mm2     88,935
r18   0d0c8b0  ECO, reroute stopped   -0.192 ns   -8.1 ns    +0.050 ns   (s)       none   (c)           (c)
r19   0d0c8b0  placement (CI)         +0.001 ns   0.0 ns     +0.042 ns   (t)       none   1.332 mm2     88,932
r20   5da303a  filled GDS, sign-off   -1.741 ns   -65.2 ns   -0.096 ns   7 (u)     0 (v)  1.451 mm2     (c)
r21   ed33c83  filled GDS, sign-off   -0.914 ns   -14.1 ns   -0.035 ns   1 (w)     0 (v)  1.488 mm2     (c)
r22   3428263  placement (CI)         +0.011 ns   0.0 ns     +0.036 ns   (y)       none   1.332 mm2     89,002
====  =======  =====================  ==========  =========  ==========  ========  =====  ============  ==========

(a) Only the placement report's short global route was run, with 11,299 congested places.

(b) A working copy of the flow between commits e6332a1 and 0351632. Its logs were kept on a machine that has since been replaced, so only the figures below survive.

(c) Not kept.

(d) Commit a8657e6 with the channel buffer grouping of 461e4ff.

(e) Only the placement report's short global route was run, with 5,777 congested places.

(f) Commit 2588a33 with the channel widths of the commit that follows it, at 4 threads.

(g) Only the placement report's short global route was run, with 470 congested places.

(h) Only the placement report's short global route was run, with 393 congested places.

(i) 2,023 overflowing places after 25 iterations. Slack is after the clock tree, on placement parasitics.

(j) 79,913 of overflow after five iterations of the third round. Slack as in (i).

(m) Slack from the sign-off run on extracted parasitics, the repairs after the tree being the last. DRC is the detailed router's count.

(k) Only the placement report's short global route was run, with 431 congested places.

(n) Slack as in (m). After placement r16 read +0.001 ns, TNS 0 and hold +0.029 ns.

(p) The detailed router's count, after its antenna rounds. Sign-off's routing check passed every item.

(q) In the sign-off report of r16, under placement.

(r) Only the placement report's short global route was run, with 261 congested places.

(s) The ECO stage's own estimate after its repairs, on r16's extracted wires (before them: -1.880 ns, TNS -41.1 ns, hold -0.118 ns). Its reroute was stopped, so no database came of it.

(t) Only the placement report's short global route was run, with 287 congested places.

(u) Slack from the sign-off run on extracted parasitics. After placement this layout read -0.203 ns (6 threads, see r17) and, at 8 threads, the placement of r17.

(v) The detailed router's count after its antenna rounds. Sign-off's routing check and the main DRC deck passed.

(w) Slack from the sign-off run. Recovery, which the table leaves out, was -3.487 ns. After placement this is r20's placement.

(y) Only the placement report's short global route was run, with 285 congested places.

r01: first synthesis and placement
----------------------------------

The first full-size synthesis and placement at 137.14 MHz, made by CI on a clean clone of commit 8bb4179. ``LANES`` is 4, which is the smallest value allowed and already gives about 2.4 times the 33,000 cells of the estimate, so 5 and 6 were not built.

============================  ======  ======  =====  ============
unit                          cells   logic   flops  area (um2)
============================  ======  ======  =====  ============
``u_lane0`` to ``u_lane3``    34,191  32,448  1,558  392,966
``u_trk``                     9,626   9,084   488    113,703
``u_peak``                    7,989   7,127   1,423  146,896
``u_gcor``                    7,737   7,365   704    105,975
``u_win``                     5,550   4,928   1,486  128,400
``u_ring``                    4,720   2,430   925    97,239
``u_hyp``                     3,811   3,400   710    70,368
``u_apb_regs``                2,410   1,808   840    66,044
``u_seq``                     1,477   1,386   429    36,391
``u_apb_engine``              1,369   1,296   485    38,193
others                        2,383   915     698    57,347
============================  ======  ======  =====  ============

The unit counts are those of r03, which placed the same commit on this machine. Logic counts leave out buffers and tie cells. The die is 2,562.24 by 1,614.06 um (1.59:1) and the check of the floorplan read 49.4% utilization against 52% (limits 47 to 57%). Slack was -1.099 ns (acq_clk at 119 MHz), and -4.30 ns on the wires of the placement report's global route. The picture is ``r01_place.png``.

The worst paths ran from the scheduler's issue decision into the four lanes' correlators, through the tracking controller's chip-slice rotate, through a lane's add stage and through the window's turned segment. They are the RTL's and not the floorplan's, and they are the subject of the next RTL changes.

r02: first routing attempt
--------------------------

Detailed placement read -1.06 ns and the clock tree stage -2.83 ns. Global routing then ran 30 extra iterations for about 2 h 20 min and stopped with GRT-0116 and a total overflow of 29,641 (at most 27 horizontal and 23 vertical in one place). The overflow was almost all on nets of ``u_ring``. No detailed routing was started.

r03: cause of the overflow
--------------------------

Commit 8bb4179 was placed again on this machine (setup WNS -0.998 ns, TNS -369.5 ns, hold WNS -0.158 ns, acq_clk at 120.6 MHz) and a short global route was run on the placed database with 5 extra iterations (35 s). It ended with 21,433 overflow:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          291787        131184           44.96%             1 /  5 / 12051
  Metal3          525614        253439           48.22%             6 /  1 / 1620
  Metal4          714674        118149           16.53%             1 /  4 / 7132
  Metal5          884917        193397           21.85%             4 /  1 / 630

Of the 11,587 overflowing places, 10,000 are vertical and 9,832 of those have no vertical capacity at all. They lie over the SRAM rows, spread from x = 900 to 2,550 um. The 1,309 nets through them are nearly all in ``u_ring``: the buffered trees of the shared address, write data and BIST buses (``bank_din``, ``bist_din_q``, ``bist_bm_q``), each of which reaches banks in all three channels, and the bank read data on its way to the select mux in the strip. A net with pins in two channels has no way across the rows between them except round the west end or through the column gap, so the Steiner trees cut straight across the macros. Slack after that global route was -3.96 ns, led by the ring's BIST stage and bank select on the detoured wires. The picture is ``r03_place.png``.

The fix, tried in r04, gives each channel its own copy of every shared input bus through a fixed buffer at the channel's west mouth, so that only the trunks between the mouths run north-south, in the strip. The read data is ORed per channel after the capture registers (each register gated by its bank select), so one 64-bit bus leaves each channel instead of one per bank.

r04: channel buffers
--------------------

The first version of the channel buffers moved only one load of each net behind each buffer, because of a bug in the grouping of the loads by channel. With that fixed, every one of the 213 shared input nets got three buffers, and the probe's overflow halved to 11,464 (7,137 vertical in 4,945 places). The 374 nets still crossing the rows showed the next causes. The placer had put row 4's capture registers into the middle channel, so their read data crossed two SRAM rows, and the final select and the read data register sat in the middle channel as well. The bank select decode travelled from the strip out to the far banks and back, which led the slack after global route at -3.06 ns (``sel_p2`` to ``read_data``). The capture registers were then fixed beside their pins, and the select was registered one-hot per bank from ``sel_p1``.

r05: scan chains and the first RTL timing fixes
-----------------------------------------------

This run added the stitched scan chains and the first round of RTL timing fixes (the scheduler's issue decision, the chip-slice rotate, the window turn, the peak detector's selects, the CORDIC shifter counts and the guard correlator's clear). Nine chains were stitched after global placement, eight of 1,141 or 1,142 flops on ``acq_clk`` and one of 842 on ``pclk``. Placement read -0.965 ns, but the probe's overflow rose again to 14,716 on 425 crossing nets:

* the chains walked vertical stripes, so their links went from one channel to the next across the SRAM rows (``capture_data`` nets from a south channel register to a middle channel register's scan input),
* the final select and the read data register were still placed in the middle channel, so ``north_data`` and ``replay_data`` crossed the rows,
* the select gates behind the fixed capture registers were free and drifted.

The clock tree stage was stopped when its setup repair stalled at -10.37 ns on scan-enable pins of ``pclk`` flops. Once stitched, ``scan_en`` reached 9,976 scan-enable pins, and the flow SDC timed it at ``acq_clk`` and, into ``pclk`` flops, through the crossing's maximum delay. ``scan_en`` only changes at the 25 MHz shift clock, and sign-off's shift mode times those paths at their real period, so the flow SDC now leaves its setup out (hold is still repaired).

The next run fixes the select cells with their capture registers, puts soft blockages over the south and middle channels so that only buffers join the fixed cells there, keeps the rest of the ring in the strip, and walks each closed channel out and back from its west mouth within one chain.

r06: channels closed to the placer
----------------------------------

The select cells behind each capture register were fixed beside it, soft blockages kept the placer out of the south and middle channels, and the chains walked each closed channel out and back from its west mouth. Placement improved to -0.820 ns (TNS -77.1 ns), and the floorplan and scan check passed every item (utilization 50.1%, core 2,572 by 1,610 um, nine chains traced, lengths 1,141 or 1,142 on ``acq_clk`` and 842 on ``pclk``). The probe's overflow fell only to 10,895, for two reasons found in the crossing nets. The cone walk from the capture registers had also caught the final bank select, because synthesis folds the kept buses' inversions into it, so it was fixed in the south channel. The one-hot select registers were held in the strip, so ``sel_hot[5]`` to ``read_data`` ran out to the far bank and back (-10.38 ns on the global-route wires).

The clock tree stage was stopped. Its latency report read::

  min     max
  1.35         network latency u_ring/u_banks.u_bank0/A_CLK
        13.82  network latency u_apb_engine/read_data[21]$_DFFE_PN0P_/CLK
  1.35  13.82  latency, 12.47 skew

A probe of the tree on the same placement showed why: the tree builder balanced the register tree against the SRAMs' clock insertion delay with chains of over 20 ``delaybuf`` cells (``sg13g2_buf_8``). With ``-no_insertion_delay`` the probe gave 0.45 to 4.91 ns. The rest of that skew comes from the gated groups' trees, which all start at the root gates beside the clock pin on the north edge and reach as far as the south-east corner.

r07: select cells by the channels that reach them
-------------------------------------------------

Cells are now fixed only when capture registers of one channel alone reach them, and the one-hot select register that gates them goes with them, through any inverter. The SRAM clock pins no longer get channel buffers. Placement read -0.766 ns, TNS -28.3 ns, hold +0.038 ns and ``acq_clk`` at 124.1 MHz. The worst endpoints are the ring's far bank enable (``u_bank3/A_MEN``, -0.76 ns, the same-cycle arbiter), the scheduler's ``segment_chips`` (-0.68 ns) and the tracking controller's ``chip_phase`` (-0.65 ns).

The probe's overflow is 9,873 (5,338 vertical over the SRAM rows, 375 nets). The nets still crossing are mostly the channel buses on their way to the final select in the strip (``north_data``, ``middle_east_data``, ``selected_data``) and the resizer's buffer trees of the global nets (reset, scan enable), whose clusters span two channels. Horizontal overflow (4,535) sits in the channels themselves, which carry all 213 shared buses, the capture data of the east banks and the repair buffers. A probe with the router's full 30 extra iterations (17 min 39 s) only brought the overflow to 8,937, so most crossings have no short detour, and more router effort will not close it. The next changes are wider channels than the plan's 70 and 80 um, a wider column gap for the nets that must cross, and buffer trees for the global nets that keep each channel's loads together.

The clock tree stage was then run on r07 with the tree builder's insertion-delay balancing off. Latency was 0.53 to 4.97 ns (4.45 ns of skew, the far end being the capture registers of the east banks). The setup repair after the tree, on placement parasitics, ended at::

      final |       2 |      59 |       57 |      0 |    38 |    +0.1% |   -0.382 |       -8.0 |       -2.7 |     13 | u_hyp/lane_rd_data\[10\]$_DFF_PN0_/D

that is -0.382 ns and -8.0 ns of TNS. Hold repair then found 4,795 failing endpoints, led by scan links between flops of different gated groups (-2.154 ns at ``u_lane3/u_correlator.first_q[100]`` SCD), and was stopped after 250 iterations and 334 buffers, so no global route of r07 was made. The skew between the gated groups, and chains that cross from one group to another, are the next clock-tree work.

r08: the same design placed by CI
---------------------------------

``.ci/run`` on a clean clone of commit 470217b, whose RTL and flow are those of r07, placed the design at the project's 8 threads. Setup slack was -0.332 ns (TNS -9.9 ns), hold +0.045 ns and ``acq_clk`` at 131.2 MHz, against -0.766 ns for r07 at 4 threads. The difference is placement noise between thread counts, so the target of about -0.36 ns is met here with little margin. The worst endpoints were the same kind of paths as in r07::

  u_seq/segment_chips[21]$_DFFE_PN0P_/D   6.58   6.91   -0.33 (VIOLATED)
  u_gcor/gcor_metric[15]$_DFFE_PN0P_/D    6.44   6.76   -0.32 (VIOLATED)
  u_trk/chip_phase[12]$_DFF_PN0_/D        6.69   6.98   -0.29 (VIOLATED)

The floorplan and scan check passed every item, and its self-test failed each of its five bad inputs. The picture is ``r08_place.png``.

r09: wider channels
-------------------

The south channel was widened from the plan's 70 um to 100 um, the middle channel from 80 to 120 um and the gap between the columns from 60 to 100 um, with everything else as in r07 and r08. The same short global route (5 extra iterations) then overflowed by 541 instead of 9,873::

  Metal2          297509        138801           46.65%             0 /  3 / 171
  Metal3          541214        296887           54.86%             3 /  0 / 70
  Metal4          730107        155302           21.27%             0 /  5 / 188
  Metal5          909141        264465           29.09%             2 /  0 / 112
  Total          2477971        855455           34.52%             5 /  8 / 541

The die is unchanged (2,592.00 by 1,632.96 um) and the floorplan check passed at 50.2% utilization. Placement at 4 threads read -0.843 ns, within the spread seen between r07 and r08. These widths are now the floorplan's. No clock tree or detailed route has been run with them yet. The picture is ``r09_place.png``.

r10 and r11: the wider channels placed by CI
--------------------------------------------

CI placed commit 5432ca8 (r07's RTL with the wider channels) at -1.092 ns, TNS -165.6 ns, and commit 2028c6d, which adds the second round of RTL path fixes, at -0.867 ns, TNS -34.8 ns, hold +0.045 ns and ``acq_clk`` at 122.6 MHz. The placement report's short global route found 470 and 393 congested places, against 5,777 in r08, and slack on its wires was -2.83 and -2.19 ns. So the wider channels settle the routing but cost the slack that r08 had: the worst paths of r11 are the tracking controller's ``chip_phase`` through its energy compare (-0.87 ns), and r10's were the scheduler's ``segment_chips`` from ``cmd_search_start`` through six fanout buffers (-1.09 ns)::

  u_trk/chip_phase[30]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.30    7.16   -0.87 (VIOLATED)

The target of about -0.36 ns after placement is therefore not met at the head of the branch. The second round of fixes also tried one synchronizer copy of the engine reset per unit, but the mutant "``u_rst_acq.stage2`` is never reset" then hit a unit without outputs and survived, and the mutant check fell to 25 of 30, below its bar, so the copies were taken out again. The bench now checks every ``acq_clk`` output at the first falling edge of a reset, since assertion is asynchronous. The picture of r11 is ``r11_place.png``.

r12: a balanced clock tree, and the first full global route
------------------------------------------------------------

The head (commit e28c14d, r11's RTL and floorplan) was placed again at 8 threads and read -0.633 ns (TNS -44.3 ns, hold +0.043 ns), the same paths as r11 within the noise between runs. The clock tree was then built with the tree builder's insertion-delay balancing back on and the five root gates moved next to the ``acq_clk`` pin (commit e20088a). The 13.8 ns of latency in r06 had not come from the balancing itself but from three channel buffers that the bus buffering of that time had put on ``clk_ring``: the tree builder skipped those nets and balanced every other group against their unbuffered wires. With those buffers gone, every ``acq_clk`` register of a tree probe lay between 3.50 and 4.71 ns at the slow corner, against 0.53 to 4.97 ns in r07. After the tree, the setup repair and 1,176 hold buffers on placement parasitics::

  worst slack max -0.46
  worst slack min 0.05
  tns max -5.25

The global route then stopped improving at about 2,000 overflowing places after 25 of its 30 iterations, nearly all of it (14,997 of 15,254) on vertical edges of no capacity over the west SRAM column. Each of the 73 nets in them had pins on both sides of an SRAM row and a box that held neither the west strip nor the gap between the columns, so the router never looked for the way round. They were clock nets that the tree builder had joined across a row (a capture group's leaf nets, the SRAM clock delay nets), capture-cone gates that the resizer had left in the middle channel, and bits of the north channel's data bus::

  u_ring/_0376_     u_ring/_1323_/Y (1398, 96)   ->  u_ring/_1324_/C (1394, 383)
  u_ring/delaynet_111_acq_clk   (1287, 100)      ->  u_bank2/A_CLK (1299, 361)

The run was stopped in the third round of the router's non-default-rule relief, and no detailed route was made from it.

r13: zones closed by the SRAM rows
----------------------------------

To give every net of r12 a way round the rows, a script (commits 661ecee and 5454683, reverted in 59a78d8 and 41fa4e8) looked for every net whose pins lay in more than one zone that the rows close off (the south channel, the middle channel and the rest) and whose box held neither the west strip nor the column gap. There were 1,250 such nets before the tree and 90 after it. Before the tree it moved the 961 movable cells on them into the strip beside the channel mouths and gave 384 nets a buffer at the mouth, and after the tree it buffered the 90 clock nets the same way, with none left over.

It made both timing and routing worse. Setup after the tree and its repair fell from -0.46 to -3.03 ns (TNS -518.4 ns), because the capture registers' clock now passed two mouth buffers and a clock gate in the channel (9.10 ns of latency against 4.04 ns at ``read_data``)::

  u_ring/read_data[63]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   10.82   13.84   -3.03 (VIOLATED)

The global route of that tree had 79,913 of overflow after five iterations of its third round, against 15,254 for r12 after 25, most of it in the strip at the channel mouths where all the channel traffic now met. The run was stopped, and the routed pass (r14) goes on from r12's tree. The nets that r12's router could not take round a row still need a fix of their own, much narrower than this one: the clock tree must not join sinks across a row, and gates whose inputs come from two channels belong in the strip.

r14: the first routed pass
--------------------------

The pass goes on from r12's tree, rebuilt by the same flow (commit e20088a's tree and placement, identical figures). Global routing now runs ten iterations and leaves what overflow is left to the detailed router, which stops after 20 of its rounds, so that a GDS exists even with violations left. Two traps of the router had to be taken out first:

- The clock tree's 591 nets with double spacing. The router gives that rule up one net per round of ten iterations, and was six rounds in when it was stopped. Taking the rule off every clock net before the route (commit 5f979e7) brought the overflow after ten iterations down to 840, against about 15,000 after 25 iterations in r12::

    Metal2          297509        146875           49.37%             0 /  1 / 16
    Metal3          539893        310198           57.46%             5 /  0 / 222
    Metal4          730173        194673           26.66%             1 /  1 / 286
    Metal5          906840        312965           34.51%             4 /  0 / 316
    Total          2474415        964711           38.99%            10 /  2 / 840

- The flow's incremental reroutes after the resizer's repair, after power recovery and after antenna repair. They are called without ``-allow_congestion``, so they stopped the stage on the overflow (GRT-0116), and on the overflowing design the one after the repair had not ended after 20 minutes, nor the one after inserting 305 diodes after 4 minutes. This pass therefore runs none of the repairs on global-route parasitics and no antenna repair, and lets the incremental passes allow the overflow.

Global routing took 7 minutes and detailed routing 35 minutes at 14 threads. The detailed router went from 27,161 violations after its first round to 5,740 after the second, 402 after the twelfth and 342 after the twentieth, where it stops::

  Viol/Layer      Metal4   Via4 Metal5
  Cut Spacing          0      6      0
  Metal Spacing       33      0     18
  Short              285      0      0

Its antenna check found 375 pin violations, which no repair has touched in this pass. The shorts are on Metal4, the vertical layer that the SRAMs' own wiring and supply pins fill, so they are most likely the nets of r12 that have to cross an SRAM row; that is read from the layer alone and not yet checked net by net. The picture is ``r14_route.png``. ``make final`` then wrote the filled GDS in 9 minutes. The flow's own static analysis of it read 1.09% of drop on VDD and 1.12% on VSS.

The whole sign-off run was started on that GDS and was still running at landing, in its DRC and LVS steps. By then it had passed lock, design, size, bench, coverage, structure, equivalence, placement, gate-level simulation, mutants, grid, macros, power, parasitics, corners, constraints, SDC and static IR drop, and failed five checks, which signoff/pending lists by class::

  FAIL  crossings    2 of 4 items passed     609 crossings with no [[crossing]] entry
  FAIL  antenna      0 of 1 items passed     354 nets, worst ratio 466 on Metal4
  FAIL  electrical   0 of 28 items passed    389 slew pins at the slow corner, worst 9.131 ns at u_ring/read_data[59]
  FAIL  slack        47 of 60 items passed   setup -5.5985 ns, recovery -1.8114 ns, hold -1.7693 ns (slow)
  FAIL  clocks       13 of 24 items passed   port skew 1.8472 ns (at most 0.5), clock slew 840.51 ps (at most 150)

The setup path runs from a capture register in the middle channel to ``read_data`` through ``u_ring/_1056_``, which drives 671 fF round the SRAM rows with nothing repaired on the routed wires. The recovery path is the engine reset tree, and the hold miss is ``scan_in[1]`` to a capture register's scan input.

On the final netlist the project's scan shift simulation passed (nine chains at their traced lengths, no bank enable raised, 177 s). The four-state simulation failed on ``scan_out[8]``, which is unknown after reset because chain 8 ends on ``u_apb_regs`` ``hold_lock_thr[9]``, a commit holding flop without reset. The idle-power check on the final netlist had built its gate-level bench and was still simulating the workload at landing.

After that landing, the rest of the run was made on the same GDS with ``--only routing,rtl,drc,lvs``. The RTL check passed. The routing check failed with 298 Metal4 shorts, 35 Metal4 and 16 Metal5 spacing markers and 6 Via4 cut markers, nearly all between a supply and the leaf nets of the middle channel's capture groups (``clknet_4_10__leaf_u_ring/_0873_``), and 16 shorts. LVS failed its macro item with 2,340 places where a wire touches an SRAM's inner Metal1 along the top of row 4 (see r17) and found one short on a capture group's leaf net. The DRC decks had run for 85 minutes without finishing when they were stopped to free the cores for r16. The idle-power check on the final netlist with typical parasitics passed, at 3.14% of full load (2.6966 of 85.8128 mW, 1,228 s).

r15: the frozen RTL placed by CI
--------------------------------

``.ci/run`` on a clean clone of commit cb2ecfa, which fixes the outline at RTL freeze, placed the design at 8 threads in 27 minutes, with the bench 15 of 15, the mutant item passing and the floorplan and scan check passing every item::

  setup WNS slow -0.621 ns
  setup TNS slow -8.326 ns
  hold WNS fast 0.031 ns
  acq_clk period_min = 7.91 fmax = 126.38
  global route: 431 congested places

The worst endpoints are the tracking controller's ``chip_phase`` (-0.62 ns) and the window's ``sample`` registers (-0.45 ns). There are 88,970 cells, 1.332 mm2 of them. The chains are 1,123 or 1,124 flops on ``acq_clk`` and 842 on ``pclk``. The picture is ``r15_place.png``. The lower half of the west strip holds almost no cells, since the ring and the guard correlator keep close to the channel mouths.

r16: placement repair, channel trees and a clean route
------------------------------------------------------

Four causes from r14 and r15 were fixed in the flow (commits 05c15e6 and c860f0a), and the frozen RTL was laid out again from the floorplan at 8 threads.

- The setup repair after placement worked only the worst endpoint (``-repair_tns 0``) and skipped the last gasp, and it stopped after four moves with 1 x gates driving 100 to 140 fF in the worst paths. A probe of the full pass on r14's placement took it from -0.63 to -0.13 ns in about a minute. With every violating endpoint worked, the placement reads::

    setup WNS slow 0.001 ns
    setup TNS slow 0.000 ns
    hold WNS fast 0.029 ns
    acq_clk period_min = 7.29 fmax = 137.16

- The tree builder merges touching hard blockages and macros into one obstruction, and the column gap's blockage ran over all four rows, so the obstruction took in the middle channel. Its log read ``1 blockages from hard placement blockages and placed macros will be used``, and the trees of the four middle-channel capture groups were built below row 1 and above row 4 (``clkbuf_0_u_ring/_0873_`` at y = 93 um for sinks at y = 370 um). Every leaf net then crossed two SRAM rows: these were the zero-capacity overflow of r14 and the 298 Metal4 shorts and 16 supply shorts that sign-off's routing check found on them. The blockage now stops at each pair of rows, and the same trees stand in the middle channel (y = 368 to 410 um).
- Clock nets over the fanout limit of 8 get one buffer for each group of up to 8 loads after the tree (three nets here, six buffers).
- The chains started or ended on capture registers, whose late clock broke the port skew limit and hold from ``scan_in``, and chain 8 ended on a flop without reset. No chain now starts or ends on either.

The Metal3 adjustment for global routing went from 0.5 to 0.35, because the horizontal overflow of r14 was one or two tracks in about 500 gcells of the channels, and the repair on global-route parasitics is on again. Global routing then left an overflow of 2, against 840 in r14::

  Metal3          721042        378315           52.47%             1 /  0 /  1
  Metal5          906840        220050           24.27%             1 /  0 /  1
  Total          2655564        918622           34.59%             2 /  0 /  2

After the tree and its repair, setup was +0.02 ns and hold +0.05 ns on placement parasitics, with 1,106 hold buffers. On global-route parasitics the repair took setup from -0.502 to -0.134 ns and left hold at -0.202 ns on SRAM write-data pins (``u_bank4/A_DIN[43]``, RSZ-0064). The first attempt at the stage also repaired antennas after global routing, and the router's own reroute of the 371 diodes stopped it on the overflow of two (GRT-0232), which that call cannot allow. Antenna repair now follows detailed routing.

Detailed routing reached 0 violations in its seventh round (25,921, 6,007, 5,215, 68, 1, 1, 0). Antenna repair then found 381 violations and inserted 689 diodes, and the router was clean again after five rounds, and a second repair found 42 and inserted 68 more.
Those diodes left 10 nets over the antenna ratio. The picture is ``r16_route.png``. ``make final ECO=0`` wrote the filled GDS in 9 minutes, and the flow's own static analysis of it read 1.82% of drop on VDD and 2.32% on VSS.

The whole sign-off run on that GDS at 6 cores gives these against r14::

  check        r14                                        r16
  routing      4 of 9, 298 Metal4 shorts                  6 of 6
  antenna      354 nets, worst ratio 466                  10 nets, worst ratio 420 (u_ring/net7251)
  electrical   0 of 28, slew 9.13 ns, fanout 16           15 of 28, slew 4.19 ns (u_ring/_1476_), 19 pins over capacitance
  slack        setup -5.60, recovery -1.81, hold -1.77    setup -2.54, recovery -0.14, hold -0.116 (slow), -0.092 (fast)
  clocks       port skew 1.85 ns, clock slew 841 ps       port skew 0.524 ns, clock slew 313 ps (12 pins)
  crossings    no entries                                 10 of 10
  lvs          8 of 10, 2,340 macro-edge faults, 1 short   9 of 10, the same 2,340 faults
  drc          not finished                               main deck: 645 M1.b markers on the same followpin

The worst setup path ends at a clock gate's enable in the guard correlator (``u_gcor/_14188_/GATE``). It is launched behind the root gate ``u_clk/u_gate_gcor``, a 1 x cell that drives 261 fF with 1.64 ns of slew, and its logic passes 1 x gates on 89 to 107 fF. The worst slews are on the capture-select gates of the ring, which drive the longest channel wires, and the capacitance misses are on ``u_trk/phase``. None of these were repaired on routed wires, which is the ECO stage's job. The tree of the free-running registers starts with a chain of 31 buffers (3.1 ns at the slow corner) that the tree builder added to balance it against the gated groups. The recovery path is the engine reset into ``u_ring/read_data``. The hold misses are a few scan connections between flops on different branches of the tree (``u_lane3/add_carry_q[11]`` to the scan input of ``u_trk/r1_valid``, -0.116 ns at the slow corner) and BIST write-mask pins of bank 6 at the typical corner.

On the final netlist the project's four-state simulation passed (control and data outputs known after reset in 25,283 and 18,566 checks) and the scan shift simulation passed (nine chains at their traced lengths, no bank enable raised, 141 s).

r17: the row split placed by CI
-------------------------------

Sign-off's LVS of r14, which ended after that landing, failed its macro item with 2,340 places where a wire touches an SRAM's inner Metal1, all along the top edge of row 4 (y = 729.54 um). ``cut_rows`` had kept ``ROW_190``, which overlaps the top of row 4 by 1.6 um, because fixed channel buffers stand in it west of the SRAMs (ODB-0386), and the row's VSS followpin ran through both macros::

  SWIRE VSS Metal1 (10.08 729.32 2581.44 729.76)

The floorplan now splits every row that overlaps an SRAM or its halo after ``cut_rows`` (``ROW_190`` and ``ROW_191``), and the followpin stops at the halo. The fix came after r16's route, so r16 still has the row, and its LVS finds the same 2,340 faults and nothing else.

``.ci/run`` on a clean clone of commit 5da303a placed the design at 8 threads in 22 minutes, with the bench 15 of 15, the mutant item passing and the floorplan and scan check passing every item::

  setup WNS slow 0.014 ns
  setup TNS slow 0.000 ns
  hold WNS fast 0.046 ns
  acq_clk period_min = 7.28 fmax = 137.40
  global route: 261 congested places

There are 88,935 cells, 1.332 mm2 of them, and the chains are 1,123 or 1,124 flops on ``acq_clk`` and 842 on ``pclk``. A layout of the same commit at 6 threads, with -0.203 ns after placement, was stopped in global routing to free the cores for r16's sign-off run. A second one at 8 threads was started after r18 and had not reached the router at landing, so the row split has not been routed or checked by LVS yet.

r18: an ECO on r16's routed database
------------------------------------

The ECO stage (``eco_route.tcl``, ``make eco``) read r16's routed database, extracted it with the platform's rules and repaired against that, at 6 and then 8 threads. Its own extraction is nominal, so it reads a little better than sign-off's corners::

  routed: setup WNS -1.880 ns TNS -41.141 ns (slow), hold WNS -0.118 ns (fast)

The electrical repair found 114 slew, 44 fanout and 22 capacitance violations and inserted 152 buffers. The setup repair took 106 failing endpoints to one at -0.192 ns (``u_gcor/_14188_/GATE``, the clock gate that also leads sign-off's list), and the hold repair inserted 158 buffers for +0.050 ns. Those figures are on parasitics that no longer hold for the nets that the repair touched, so they are estimates until the reroute.

The reroute did not work. In the first attempt the router stopped at once on 45 nets whose wires it read back with diagonal segments (DRT-1010), all of them nets on SRAM pins or ports, whose pins stand off the track grid. The second attempt rerouted those nets too, 3,916 nets in all, and its first round reported 236,925 violations at 30% of the die, so it was stopped. The stage is therefore off by default (``make final`` takes the router's database, ``ECO=1`` puts the stage in), and the repairs it found are the ones that the next routed pass needs in its own session.

r19: the landed flow placed by CI
---------------------------------

``.ci/run`` on a clean clone of commit 0d0c8b0 passed in 21 minutes at 8 threads, with the bench 15 of 15, the mutant item passing and every item of the floorplan and scan check::

  setup WNS slow 0.001 ns
  setup TNS slow 0.000 ns
  hold WNS fast 0.042 ns
  acq_clk period_min = 7.29 fmax = 137.15
  global route: 287 congested places

Since r17 only the Makefile's ECO setting and the ECO script changed, neither of which the placement reads, yet the slack differs from r17's +0.014 ns. The cause was not looked for. Both meet the placement target.


r20: the row split routed and signed off
----------------------------------------

The layout of commit 5da303a at 8 threads that r17 mentions had finished before the last session ended, and its whole sign-off run (without the extra DRC decks, see below) was made at the start of this one. Global routing left an overflow of 7 (Metal3 2, Metal5 5). Detailed routing reached 0 violations in its eighth round (26,773, 5,679, 5,091, 52, 8, 1, 1, 0). The first antenna repair inserted 642 diodes, the second 45 for 32 nets, and 4 nets were left. Detailed routing took 74 minutes of the flow's 2 hours 15 minutes. The picture is ``r20_route.png`` (SRAM rows at the lower right, routing over the logic above them).

The row split works. LVS matches every pin of every instance and the main DRC deck has no marker, against 2,340 LVS faults and 645 M1.b markers on r16::

  check        r16                                        r20
  lvs          9 of 10, 2,340 macro-edge faults           every item (the pending row was the only fail)
  drc          main deck: 645 M1.b markers                main deck: no marker (the pending row was the only fail)
  antenna      10 nets, worst ratio 420                   4 nets, worst ratio 275 (net1855 at u_ring/read_data[20] SCD, Metal2)
  electrical   slew 4.19 ns, 19 pins over capacitance     221 pins over slew (worst 3.98 ns, u_ring/_1524_), 16 over capacitance (423 fF, fanout5971)
  slack        setup -2.54, recovery -0.14                setup -1.741 (u_ring/sel_hot[1] to read_data[41]), recovery -1.513
  hold         -0.116 (slow), -0.092 (fast)               -0.093 (slow), -0.113 (typical), -0.096 (fast)
  clocks       port skew 0.524 ns, clock slew 313 ps      port skew within 0.5 ns, clock slew 362 ps (11 pins)

Both layouts had no repair on routed wires, and their misses have the same causes. The recovery path shows the worst of them. The engine reset leaves its synchronizer through a 2 x NAND that drives 299 fF and a 1 x buffer (``fanout5971``) that drives 423 fF with 2.66 ns of slew, so it reaches ``u_seq/search_done_count[8]`` 7.7 ns after the launch. Placement and global-route repair had sized these for about half that load (see r21). The launch clock also carries the 3.1 ns delay chain of the free-running tree. The worst clock slews are registers that the tree builder hung directly on long branch nets, such as ``u_ring/count[11]`` on a level-3 net of ``clk_ring_regs`` 1,100 um wide.

DRC took 36 minutes and LVS 32. The extra DRC decks were left out (``[decks] extra_rules = false``), as a release of a design of over 10,000 cells leaves them out, and r16's run had them going for over 2.5 hours. Density was not checked either. The sign-off command now also has a ``record`` item, which compares the run's main figures with ``runs/signoff.csv``, and it failed because that file did not exist yet.

r21: root buffers, calibrated wires and repair on routed wires
--------------------------------------------------------------

Run r20 showed the causes, and this run (commits 6c5339e to ed33c83, 8 threads) puts every fix that they justify into one layout. It starts from r20's placement, which the flow's content keys take over unchanged, because nothing up to placement changed.

The clock tree changes were judged first on r20's placement, with the tree stage alone at 4 threads. Giving each root gate an ``sg13g2_buf_16`` took the gates' output slew at the slow corner from 0.76 to 1.24 ns down to 0.12 to 0.13 ns. The tree builder's latency balancing then inserted 599 delay buffers instead of 364, and the latest register latency rose from 4.64 to 5.23 ns at the slow corner on placement parasitics. The balancer pads every branch to the slowest one, and which branch set the higher target was not traced. A second trial with ``sg13g2_buf_8`` and ``sg13g2_buf_16`` only, a root buffer of ``sg13g2_buf_16`` and 200 um between buffers was worse on every count (latency up to 6.57 ns, setup -0.59 ns and hold -0.96 ns after the repair), so the buffer list stays. Insertion delay was not brought down in this run::

  trial                          delay buffers  latency, slow   root gate slew   after repair
  r20's tree                     364            1.58 to 4.64    0.76 to 1.24     -0.02 / +0.05
  root buffers                   599            1.76 to 5.23    0.12 to 0.13     -0.10 / +0.05
  root buffers, strong tree      474            1.37 to 6.57    (not read)       -0.59 / -0.96

Sinks that the tree builder hangs directly on branch nets more than 150 um from their driver now get a buffer beside them (285 nets, 390 buffers), and the clock tree stage ended at -0.10 ns of setup and +0.03 ns of hold with 1,417 hold buffers.

For the wires, r17's database was extracted and compared per layer with the estimates that placement and global routing use (``scripts/rc_compare.tcl``, slow corner). Over nets of at least 20 um with 90% of their length on one layer::

  layer    nets   extracted C  estimate C   extracted R   estimate R    (fF/um, ohm/um)
  Metal2   1081   0.138        0.169        0.442         2.535
  Metal3   4271   0.183        0.183        0.445         1.543
  Metal4    985   0.163        0.166        0.437         0.631
  Metal5   1127   0.187        0.0857       0.442         0.684
  vias                                      20 ohm        2 ohm

The gap between global-route and extracted setup comes from data nets, long Metal5 nets above all, whose extracted capacitance was 2.2 to 2.9 times the estimate (``u_ring/selected_data[41]`` 165 against 62 fF), and from the engine reset's fanout nets, which run half on Metal5. On the 20 worst paths of r17 the estimate was 0.94 ns optimistic, 0.97 ns of it in data delay, while the clock read 0.12 ns pessimistic. Global-route repair now uses 0.44 ohm/um on every layer, 20 ohm a via and the extracted capacitance per global-route micron, with a 20% margin on slew and capacitance. The comparison found afterwards that capacitance per routed micron (0.138, 0.183, 0.163 and 0.187 fF/um) tracks extracted timing better (top-20 error 0.30 ns against 0.67 ns), which this run does not have yet.

Global routing with thirty rounds left an overflow of 1, on Metal3 in the middle channel at its west mouth (x = 907 um), against 7 after ten rounds. Repair on the new parasitics found 142 slew and 28 capacitance violations that the old estimate had not shown, and inserted 233 buffers. Setup repair then left -0.237 ns (TNS -7.7 ns) and hold +0.032 ns.

Detailed routing reached 0 violations in its seventh round (26,784, 5,754, 5,082, 54, 5, 5, 0) in 48 minutes. The antenna rounds inserted 588 and then 50 diodes, and left 4 nets. The repair on routed wires then ran in the router's own session (``postroute.tcl``). Its extraction, scaled as sign-off scales it, read::

  Routed: setup WNS -3.213 ns TNS -100.744 ns (slow), hold WNS -0.199 ns (slow) -0.167 ns (fast)

It found 50 slew, 36 fanout and 78 capacitance violations and inserted 74 buffers, resized 185 cells on 289 failing setup endpoints (its own estimate then read -0.639 ns, TNS -10.5 ns, on the old wires of the nets it touched), and inserted 380 hold buffers for 385 hold endpoints. It removed the wires of the 3,104 nets whose pins or cells changed, and the router, called with the main pass's own arguments, routed them again without stopping (19,822, 2,281, 1,873, 106, 14, 0 violations), which r18's reloaded database could not do. A last antenna round added 114 diodes and left 3 nets. The stage took 47 minutes, and the whole route stage 2 hours 7 minutes.

The clock groups at the typical corner, from ``make clock-report`` (latency and skew over register and SRAM clock pins, slew over every sink)::

  group     sinks    min ns    max ns   skew ns   slew ps  worst slew at
  free        521     2.853     3.275     0.421     108.0  u_apb_engine/cfg_uw[123]
  gcor        718     2.798     3.367     0.569     121.6  u_gcor/gcor_phase[1]
  pclk        842     1.390     1.746     0.357     127.4  u_apb_regs/hold_uw[120]
  ring        946     2.628     3.207     0.579     309.9  u_ring/sel_hot[2]
  search     5583     2.528     3.078     0.550     124.5  u_lane2/track_select[4]
  sin         682     2.749     2.999     0.249      93.1  u_sin/u_sat.held_valid
  trk         552     2.580     3.088     0.508     107.0  u_trk/u_path

On r20 the same report read up to 362 ps of clock slew (``u_ring/count[11]``) and a latest latency of 3.04 ns. Every group but the ring stays under 150 ps, and in the ring the worst is ``u_ring/sel_hot[2]``. The latest latency rose by 0.33 ns, in line with the higher target of the tree builder's balancing.

The release run (``signoff run signoff/hopeite_acq.toml --release``, at commit 3428263) judged r21's GDS with the release bars and reported ``SIGNOFF FAIL``: 25 checks passed, and antenna, slack, clocks, electrical and record failed, the last because ``runs/signoff.csv`` had no row yet. A whole run with ``--record`` started beside it was killed by the kernel's out-of-memory killer (a sign-off process of 10 GB, with the views and the power figures running as well) and was started again on its own. Against r20::

  check        r20                                         r21
  slack        setup -1.741 (TNS -65.2), recovery -1.513   setup -0.914 (TNS -14.1, 58 endpoints), recovery -3.487 (1,393 endpoints)
  hold         -0.093 (slow), -0.096 (fast)                -0.026 (slow), -0.035 (fast), 8 endpoints
  electrical   221 slew (worst 3.98 ns), 16 capacitance    39 slew (worst 4.56 ns, u_ring/_1580_), 7 capacitance (488 fF)
  clocks       clock slew 362 ps (11 pins)                 clock slew 310 ps (1 pin, u_ring/sel_hot[2]), port skew 0.793 ns (1 of 378)
  antenna      4 nets, worst 275                           3 nets, worst 453 (u_ring/bist_bm_q[33] at a hold buffer)
  lvs, drc     pass (main deck)                            pass (main deck)
  ir, routing  pass                                        pass

Setup, hold and the electrical misses fell as far as the repair on routed wires could take them in one round, and the clock slew fell from 11 pins to one. Recovery got worse. On its worst path the engine reset passes ``fanout14586``, a 1 x buffer driving 488 fF with 3.08 ns of slew, and then up to eight levels of 1 x fanout buffers. Those buffers are numbered after the global-route repair's, so the repair on routed wires added them, and it sized them when their nets had no wires. The next pass must estimate the new nets' wires (global routing of the changed nets before the repair reads them), keep 1 x buffers out of fanout repair, and build the reset tree for its loads before routing. The three antenna nets are on the BIST buses at hold buffers that the same repair inserted, whose reroute had only one antenna round. The port skew miss is ``u_gcor/best_pos[0]``, clocked at 5.121 ns against a mean of 4.328 ns at the slow corner.

On the final netlist the project's own checks passed: four-state (control and data outputs known after reset in 25,283 and 18,566 checks), scan shift (nine chains at their traced lengths, no bank enable raised, 162 s) and idle power (``make check-idle-power`` with the flow's final SPEF, 3.42% of full load, and ``make power-figures`` on the views' typical SPEF, 3.43%). ``make views`` built every view from this database and ``make check-views`` passed. The sign-off figures were written to ``runs/signoff.csv``. The picture is ``r21_route.png``.

r22: the merged bench placed by CI
----------------------------------

``.ci/run`` on a clean clone of commit 3428263 passed in 21 minutes at 8 threads, with the bench 16 of 16 (twelve runs, ``early_late`` among them), the mutant item passing and every item of the floorplan and scan check::

  setup WNS slow 0.011 ns
  hold WNS fast 0.036 ns
  acq_clk period_min = 7.28 fmax = 137.36
  global route: 285 congested places

The placement equals that of commit ed33c83 (CI's run of it gave the same figures), as nothing up to placement changed.
