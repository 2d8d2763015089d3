hopeite-acq interface
=====================

This is what is seen at the ports and registers of ``hopeite_acq``. The behaviour behind it is in the specification (hopeite-acq specification). Every output is driven from a flop and is 0 while its domain is in reset.

Ports
-----

Clocks and resets (north)
~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ===  ==================================================================================
port           dir  description
=============  ===  ==================================================================================
``acq_clk``    in   137.14 MHz (period 7.2917 ns), from the sample-rate PLL; 25 MHz in scan shift
``acq_rst_n``  in   asynchronous assertion, low active; released through a two-flop synchronizer
``pclk``       in   50 MHz APB clock, asynchronous to ``acq_clk``; 25 MHz in scan shift
``presetn``    in   asynchronous assertion, low active; released through a two-flop synchronizer
=============  ===  ==================================================================================

Sample streams (west, ``acq_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================================  ===  ====================================================================
port                                 dir  description
===================================  ===  ====================================================================
``sat_valid``, ``ter_valid``         in   a sample is offered
``sat_ready``, ``ter_ready``         out  the stream accepts a sample at this edge if ``valid`` is also 1
``sat_i``, ``sat_q`` [7:0]           in   satellite sample, signed
``ter_i``, ``ter_q`` [7:0]           in   terrestrial sample, signed
===================================  ===  ====================================================================

A transfer takes place at a rising edge of ``acq_clk`` where ``valid`` and ``ready`` are both 1. ``ready`` is 1 while the stream is enabled (``CTRL.sat_en`` or ``CTRL.ter_en``), the engine is running and not parking, and ``acq_rst_n`` is released, except that after every transfer it is 0 for the next 14 cycles. So samples are accepted at most once per 15 cycles, the stream's sample rate. A sample offered while ``ready`` is 0 is not taken, and the front end keeps offering it.

Handover and tracking (east, ``acq_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================  ===  ==========================================================================
port                                      dir  description
========================================  ===  ==========================================================================
``ho_valid``                              out  one-cycle handover command
``ho_path``                               out  target path: 0 satellite, 1 terrestrial; valid with ``ho_valid``, held after
``ho_seq`` [7:0]                          out  sequence number of the command, 1 for the first; held after
``trk_sat_sym``, ``trk_ter_sym``          out  one-cycle symbol strobe, after the update of the sample with chip phase 63, unless a load drops that update
``trk_sat_timing`` [5:0] (and ``ter``)    out  tau after the symbol update; changes only with ``sym``
``trk_sat_freq`` [15:0]                   out  freq after the symbol update, signed; changes only with ``sym``
``trk_sat_metric`` [15:0]                 out  metric of the symbol; changes only with ``sym``
``trk_sat_lock``                          out  lock flag after the symbol update; changes only with ``sym``, and falls when the engine leaves park
``trk_sat_upd``, ``trk_ter_upd``          out  one-cycle strobe, one edge after the path's tracking entries are written for a sample
``trk_sat_phase`` [7:0] (and ``ter``)     out  phasor index used by that update; changes only with ``upd``
========================================  ===  ==========================================================================

When a symbol update and a handover coincide, ``trk_<path>_sym`` and ``ho_valid`` rise in the same cycle.

APB (north, ``pclk``)
~~~~~~~~~~~~~~~~~~~~~

APB3 slave: ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr`` [11:0], ``apb_pwdata`` [31:0] in; ``apb_prdata`` [31:0], ``apb_pready``, ``apb_pslverr`` out. ``apb_irq`` is a level interrupt, high while any bit of ``IRQ_STATUS`` and of ``IRQ_MASK`` are both 1.

Registers in the ``pclk`` domain answer with no wait state. Reads of engine registers (address 0x100 and up) wait for the read handshake, about six ``pclk`` cycles. The engine samples such a register on the ``acq_clk`` edge at which it raises its acknowledge, which reaches ``apb_pready`` through two ``pclk`` flops, so a counter read while the streams run returns a value between the count at the setup phase and the count two ``pclk`` edges before ``apb_pready``. Byte addresses are word aligned. A transfer is refused with ``apb_pslverr`` = 1, in the same access cycle and without effect, when:

- the address is not in the map, or a read-only register is written;
- a configuration register or ``COMMIT`` is written while ``COMMIT_STATUS.busy`` is 1;
- ``COMMIT`` is written or an engine register is read while ``COMMIT_STATUS.engine_reset`` is 1, that is while the engine is in reset or a reset of either domain has not yet been answered by the other;
- a hypothesis entry or the candidate list (0x200 to 0x3FF) is read while ``COMMIT_STATUS.parked`` is 1.

A read of 0x200 to 0x3FF that the engine serves while the gates close or are closed, before ``COMMIT_STATUS.parked`` rises, is refused with ``apb_pslverr`` after the read handshake. A refused read returns 0.

SRAM BIST bus (south, ``acq_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ===  ================================================================
port                    dir  description
======================  ===  ================================================================
``bist_en``             in   BIST access to the banks
``bist_men`` [7:0]      in   memory enable per bank
``bist_wen``            in   write enable
``bist_ren``            in   read enable
``bist_addr`` [7:0]     in   row
``bist_din`` [63:0]     in   write data
``bist_bm`` [63:0]      in   bit mask, 1 writes the bit
``bist_rsel`` [2:0]     in   bank whose read data goes to ``bist_dout``
``bist_dout`` [63:0]    out  read data
======================  ===  ================================================================

All ``bist_`` inputs are registered at the south edge, and the banks take a registered access at the following edge. ``bist_en`` passes three stages s1, s2 and s3. The banks' ``A_BIST_EN`` is s2, ``A_BIST_MEN`` of bank b is ``bist_men[b]`` registered and gated by s1, s2 and s3 all being 1, and the functional enables are allowed only while s1, s2 and s3 are all 0. So on entry and exit no bank is enabled in the cycle before or after ``A_BIST_EN`` changes, as the SRAM requires.

If ``bist_en`` is first sampled high at edge e, accesses sampled at the port at edge e+2 and later are performed. For a read sampled at edge j, the data of the bank selected by ``bist_rsel`` (sampled with it) appears on ``bist_dout`` after edge j+4, through the bank's capture register, the bank select register and the output register, and is held until the next read. ``A_BIST_EN`` and all bank enables are 0 while ``scan_mode`` is 1.

Scan (south)
~~~~~~~~~~~~

=======================  ===  ==========================================================================
port                     dir  description
=======================  ===  ==========================================================================
``scan_en``              in   shift enable; opens every clock gate
``scan_mode``            in   test mode: root gates forced on, resets from the pins, bank enables held low
``scan_in`` [8:0]        in   chain inputs; chains 0 to 7 on ``acq_clk``, 8 on ``pclk``
``scan_out`` [8:0]       out  chain outputs, stitched by placement after the first global placement
=======================  ===  ==========================================================================

Registers
---------

Configuration registers (``pclk`` domain)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

They reset with ``presetn`` and reach the engine only at a commit. Unused bits read 0.

=======  ================  ======================================================================================  ==============
address  name              fields                                                                                  reset
=======  ================  ======================================================================================  ==============
0x000    ``ID``            read only, 0x4841_4351                                                                  0x4841_4351
0x004    ``CTRL``          [0] park, [1] sat_en, [2] ter_en, [3] capture, [4] ring_src (0 sat, 1 ter),             0x0000_0001
                           [5] gcor_en, [6] trk_sat_en, [7] trk_ter_en, [8] ho_auto, [9] search_live,
                           [10] search_src (0 sat, 1 ter)
0x008    ``GCOR_CFG``      [1:0] n (0: 1024, 1: 2048, 2 and 3: 4096), [3:2] g (0: N/32, 1: N/16, 2: N/8, 3: N/4)    0
0x00C    ``SEARCH_FIRST``  [12:0] first replay offset                                                              0
0x010    ``SEARCH_COUNT``  [13:0] number of offsets (0 ends the search at once)                                    0
0x014    ``PEAK_THR``      [15:0] least energy that enters the candidate list                                      0
0x018    ``UW0``           chips 0 to 15 (chip k in bits 2k+1:2k)                                                  0
0x01C    ``UW1``           chips 16 to 31                                                                          0
0x020    ``UW2``           chips 32 to 47                                                                          0
0x024    ``UW3``           chips 48 to 63                                                                          0
0x028    ``HYP_STEP0``     steps of hypotheses 0 to 3, 8 bits each                                                 0
0x02C    ``HYP_STEP1``     hypotheses 4 to 7                                                                       0
0x030    ``HYP_STEP2``     hypotheses 8 to 11                                                                      0
0x034    ``TRK_SAT``       [5:0] tau, [31:16] freq (signed), loaded from the configuration copy by                 0
                           ``COMMIT.trk_sat_load``, so new values need the load bit in the same commit
0x038    ``TRK_TER``       as ``TRK_SAT``                                                                          0
0x03C    ``TRK_GAIN``      [3:0] kp, [7:4] ki, [15:8] dll_thr (unsigned)                                           0
0x040    ``LOCK_THR``      [15:0] lock threshold on the metric                                                     0
0x044    ``HO_HYST``       [15:0] handover hysteresis on the metric                                                0
0x048    ``IRQ_MASK``      [5:0] one bit per ``IRQ_STATUS`` bit; acts at once, no commit                           0
=======  ================  ======================================================================================  ==============

Commit and status (``pclk`` domain)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===================  ===============================================================================================
address  name                 fields
=======  ===================  ===============================================================================================
0x050    ``COMMIT``           write only. [0] load (copy the configuration), [1] search_start, [2] search_stop, [3] freeze,
                              [4] ho_request, [5] ho_target (0 sat, 1 ter), [6] trk_sat_load, [7] trk_ter_load,
                              [13:8] irq_clear (one bit per ``IRQ_STATUS`` bit). Reads 0.
0x054    ``COMMIT_STATUS``    read only. [0] busy (a commit is in flight), [1] engine_reset (``acq_rst_n`` asserted, or a reset of
                              either domain not yet answered by the other), [2] parked (``STATUS.parked`` synchronized)
=======  ===================  ===============================================================================================

A commit's commands act in the cycle the configuration copy is loaded, after the new values are in place, in this order: trk loads, search_stop, search_start, freeze, ho_request, irq_clear. Without bit 0 the configuration copy is kept and only the commands act. A search_start with search_stop in the same commit starts the search.

Engine registers (``acq_clk`` domain, read only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ===================  =========================================================================================================
address        name                 fields
=============  ===================  =========================================================================================================
0x100          ``STATUS``           [0] parked, [1] search_busy, [2] bist_active (any ``bist_en`` stage is 1), [3] sat_lock, [4] ter_lock,
                                    [5] active_path, [15:8] ho_seq
0x104          ``IRQ_STATUS``       sticky, cleared by ``COMMIT.irq_clear``: [0] search_done, [1] gcor_block, [2] handover,
                                    [3] sat_lock_change, [4] ter_lock_change, [5] freeze_done. A set and a clear in one cycle leave the bit set.
0x108          ``RING_STATUS``      [10:0] write pointer W, [22:12] base word B, [31] full (V = 2048)
0x10C          ``RING_COUNT``       [11:0] valid words V
0x110          ``GCOR_RES0``        [19:0] peak metric, [27:20] phase at the peak
0x114          ``GCOR_RES1``        [12:0] peak position in the block, [23:16] block count, [30] metric valid now, [31] a block has been published
0x118          ``SEARCH_CYCLES``    [23:0] cycles of the last or current search
0x11C          ``SEARCH_DONE``      [13:0] offsets finished by the last or current search
0x120          ``SAT_STATE``        [5:0] tau, [15:8] phase[15:8], [31:16] freq
0x124          ``TER_STATE``        as ``SAT_STATE``
0x128          ``SAT_METRIC``       [15:0] metric, [23:16] dll, [25:24] lock_count, [31:26] 0
0x12C          ``TER_METRIC``       as ``SAT_METRIC``
0x130          ``SAT_COUNT``        [15:0] index of the next satellite sample, modulo 65536
0x134          ``TER_COUNT``        as ``SAT_COUNT``
0x200 + 4h     ``HYP[h]``           h = 0 to 15: [31:16] I, [15:0] Q of hypothesis entry h
0x300 + 8j     ``CAND[j].E``        j = 0 to 15 in list order: [15:0] energy, [19:16] hypothesis, [31] valid
0x304 + 8j     ``CAND[j].O``        [12:0] offset
0x380          ``CAND_COUNT``       [4:0] entries in the frozen copy
=============  ===================  =========================================================================================================

Where requests meet
-------------------

=====================================================  ===================================================================================================
case                                                   outcome
=====================================================  ===================================================================================================
capture write, guard read and replay read in a cycle   the capture write is granted; the guard read in the next free cycle, then the replay read
replay read against a frozen ring                      no conflict, since nothing else uses the banks; one word per cycle if needed
hypothesis entry read in the cycle it is written       the read port returns the value being written (bypass), for lanes, tracking and software
two lanes on one entry                                 cannot happen: each entry has one writing lane
tracking request while a hypothesis is in flight       waits for the hypothesis boundary (at most 3 cycles), then takes one cycle of all lanes
satellite and terrestrial requests in one cycle        issued together in one cycle on lanes 0 and 1 (satellite) and 2 and 3 (terrestrial)
tracking load against an update of its path            the update is made from the loaded state, dropped after its entries, or complete before the load, by the edge at which the load acts (specification, Corner cases, Tracking)
APB configuration write during a search                changes only the ``pclk`` register; the engine sees it at the next commit
commit during a search                                 the running search is unchanged: the start command latches every search field (``CTRL.search_live``, ``search_src``, ``SEARCH_*``, ``PEAK_THR``, ``UW*``, ``HYP_STEP*``)
search_start during a search                           restarts from ``SEARCH_FIRST`` with an empty list
freeze during inserts                                  the copy holds every result entered before the cycle in which the freeze acts; a result entered in that cycle, and later ones, change only the working list
software reads of ``CAND`` during inserts              the copy does not change, so the two words of a candidate always belong together, unless software itself commits another freeze between them
handover request while the target is already active    issued at the target's next symbol end
two handover requests before a symbol end              the later one stands
park during a search                                   the search pauses after the current offset and goes on after unpark
park with a strobe asserted                            the gates close only after every strobe output has fallen
BIST while parked                                      the ring's clock runs while any ``bist_en`` stage is 1
``acq_rst_n`` during a commit or read                  a commit that the engine has not loaded is dropped on both sides; a read ends with ``apb_pslverr``, unless the engine answered it before the reset, and then it may end with that answer
``presetn`` during a commit or read                    the transfer ends with the reset; a commit or read that the engine has not taken is dropped, and one that it has taken completes in the engine alone
=====================================================  ===================================================================================================
