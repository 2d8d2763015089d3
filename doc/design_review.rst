Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete cases through it. A second reading of the plan added cases R2-1 to R2-5. Each case below held against the plan as it then stood, and the plan or the specification was changed as stated. The last column names the testbench run (``+test=NAME``) or flow run that covers the case.

================  ========  ==========================================================================================  ==========================================================================================  =================================================
case              severity  failing case                                                                                fix                                                                                         covered by
================  ========  ==========================================================================================  ==========================================================================================  =================================================
DR-1              high      A sample of -128 - 128j against the chip -1 - j gives +256 per term and +4096 per segment,   Term 10 bits, segment sum 15 bits, rotated sum within +/-5,747, accumulators 16 bits         ``clip``
                            which wrap in 9 and 13 bits, so a clipped strong unique word would lose its peak.            with saturation.
DR-2              high      A toggle commit lets one reset alone flip the toggle and commit reset defaults, or          Four-phase commit and read handshakes, cleared on both sides by either reset. The           ``reset_acq``, ``reset_apb``
                            re-commit stale values.                                                                     configuration copy is cleared only by ``acq_rst_n``.
DR-3              high      Changing G or N while running subtracts old products with the new delay, so the moving       A change of N, G or the ring's stream clears S and the history count, and the metric is    ``gcor``
                            sum keeps a permanent offset.                                                                invalid until N + G samples are in.
DR-4              high      ``bist_en`` and the first ``bist_men`` registered on one edge write bank 0 in the cycle     ``bist_en`` passes three stages and every enable is held low one cycle before and after       ``bist``; ``make check-scan-shift``
                            ``A_BIST_EN`` changes; scan shift toggles the BIST enables.                                 ``A_BIST_EN`` changes. ``scan_mode`` holds all bank enables low.
DR-5              high      One read port cannot collect 12 finished hypotheses per offset at full rate.                The peak detector takes each lane's segment-3 sum from the add stage through a short         ``workload``, ``latency``
                                                                                                                        queue, one insert per cycle.
DR-6              high      At 5 or 6 lanes a window shifted once per offset cannot feed lanes on two offsets.          ``LANES`` is 4, where one offset takes exactly 12 cycles. The choice is recorded with the    ``workload`` (``search_offset_cycles`` = 12)
                                                                                                                        first synthesis.
DR-7              high      A tracking request one cycle after a hypothesis starts reaches its entry in 10 or 11         The entry read runs beside the rotation, because its index is known at issue.               ``latency``, ``workload`` (``track_latency_cycles``)
                            cycles.
DR-8              medium    Two APB reads of one candidate can straddle an insert and pair two candidates.               One commit freezes a copy of the list, and software reads the copy.                        ``regs``
DR-9              medium    The plan's flop area used 64 um2 where ``sg13g2_sdfrbp_1`` is 68.95 um2, so the core was     ``sg13g2_sdfrbpq_1`` where QN is unused; the outline comes from the first placement.         floorplan check in CI
                            too small.
DR-10             medium    Metal1 followpins and Metal5 straps both run horizontally, so the rails never reach the      Followpins join the TopMetal1 straps by stacked vias; Metal5 straps cross the SRAM rows.     flow supply check in CI; sign-off grid and ir
                            grid.
R2-1              high      A read of a hypothesis entry or the candidate list in park waits for a stopped clock, and   The always-on read responder refuses such reads at once with ``apb_pslverr``.                ``park``
                            the stalled bus blocks the write that would unpark.
R2-2              high      After a freeze or park the guard correlator multiplies samples across a gap in time and      Capture restarts, and the guard history clears, whenever capture resumes.                  ``gcor``
                            keeps marking its metric valid.
R2-3              high      Park can stop the clock with a strobe high, so the demodulator sees a repeated handover,    Park sequence: ready falls, work drains, every strobe is low, then the root gates close.     ``park``
                            and ``ready`` can stay high with nothing taking samples.
R2-4              high      ``presetn`` alone at the moment of a load can leave a mixed configuration in the engine,    Commit data in holding flops without reset; each reset is synchronized into the other        ``reset_apb``, ``reset_acq``; crossings check
                            and ``acq_rst_n`` released in ``acq_clk`` can break recovery of ``pclk`` flops.             domain before it clears handshake state there.
R2-5              high      With the engine parked, BIST has no clock, so good memories read as faulty.                  The first ``bist_en`` stage is always on and holds the ring's clock gate open.              ``bist``
================  ========  ==========================================================================================  ==========================================================================================  =================================================

Changes during closure
----------------------

Layout runs changed the clock structure and the floorplan after the review. Each change below answers a failing case that a run showed, and the last column names the run that covers it. These changes were not put through a second review.

=====  ==============================================================================================  ================================================================================================  ===========
case   failing case                                                                                    change                                                                                            covered by
=====  ==============================================================================================  ================================================================================================  ===========
CL-1   The SRAM rows leave no vertical track, and at the plan's channel widths the ring's buses        Channels of 100 and 120 um and a column gap of 100 um, one buffer per channel on each             r09, r16
       overflowed global routing by 9,873 (run r07).                                                   shared SRAM input bus, and capture registers with their select gates fixed beside their banks.
CL-2   The tree builder merged the column gap's blockage with the macros and built the middle          The column gap's cell blockage stops at each pair of rows.                                        r16
       channel's capture trees below row 1 and above row 4 (run r14).
CL-3   A row that overlaps an SRAM kept its Metal1 followpin through the macro, with 2,340 LVS         Rows that overlap an SRAM or its halo are split around it after ``cut_rows``.                     r20
       faults and 645 M1.b markers (run r16).
CL-4   A 1 x root clock gate drove its group's tree, 261 fF with 1.64 ns of slew (run r16).            Each root gate drives one ``sg13g2_buf_16`` beside it, and the group's tree starts there.         r21
CL-5   Sinks hung directly on long branch nets saw up to 362 ps of clock slew (run r20).               A buffer beside each such sink, shared by up to 8 sinks within 60 um.                             r21
CL-6   Fixed channel cells drove long wires unsized, up to 3.98 ns of slew (run r20).                  Channel cells are only placed from the clock tree on, so repair sizes them.                       r21
CL-7   An inner clock gate drove its tree's root 188 fF away with 1.16 ns of slew, and that branch     Every inner clock gate whose registers' centre lies over 50 um away drives an sg13g2_buf_16       r24
       (4.5 ns at the slow corner) set the balancer's target for the whole tree (run r23).             beside it, and the tree builder's clock wire estimate follows the extraction.
CL-8   A register hung on a trunk net near its driver kept 310 ps of clock slew at typical (run r21).  After the tree, every register or SRAM clock pin over 120 ps at the slow corner gets a buffer     r24
                                                                                                       beside it.
CL-9   Repair on routed wires sized new buffers as if their nets had no wire, and left the engine      The repair runs in an ECO stage of its own, on wires extracted in another session, with no        r26, r30
       reset behind a 1 x buffer driving 488 fF (run r21).                                             buffer below 4 x and no delay cell outside hold repair; cells it does not change stay locked
                                                                                                       while it legalizes, weak drivers of long wires on near-critical paths get a buffer, and four
                                                                                                       rounds read each reroute, the last changing no clock net. Setup and hold met at sign-off (r28 to
                                                                                                       r30).
CL-10  An upsized clock buffer's net came back from its reroute with 2.9 kohm in place of 2.1 kohm     A clock net still over 0.25 ns of slew behind an sg13g2_buf_16 gets an sg13g2_buf_16 for each     r29, r30
       and 0.87 ns of slew at its far leaves; port skew read 0.748 ns (run r28).                       group of its loads more than 300 um away. Port skew 0.406 ns at sign-off.
=====  ==============================================================================================  ================================================================================================  ===========
