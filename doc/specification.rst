hopeite-acq specification
=========================

hopeite-acq is the acquisition and handover engine of a hybrid satellite-terrestrial mobile broadcast receiver. It takes two live sample streams from the tuner front ends in the west, keeps a snapshot of one of them in eight SRAM banks, searches that snapshot (or a live stream) for a unique word over 12 frequency hypotheses, tracks timing and carrier phase on both streams, and tells the demodulator in the east when to hand over from one path to the other. The block is hardened flat on IHP SG13G2 as one level, ``hopeite_acq``, at 137.14 MHz.

This document is the plan refined to the detail that the RTL, the reference model and the testbench share. Ports and registers are in the interface description (hopeite-acq interface). Where a figure below comes from a run, the run is named.

Signal model
------------

Both streams carry complex samples with 8-bit signed I and Q at 64/7 MS/s, one sample per 15 ``acq_clk`` cycles. Each stream carries a pilot made of the 64-chip unique word, repeated without gaps, one chip per sample. A chip is one of the four values (+/-1 +/-j). The unique word is programmed in the registers ``UW0`` to ``UW3``. Register ``UWs`` holds chips 16s to 16s+15, and chip 16s+k sits in bits 2k+1:2k. Bit 2k is the sign of the real part and bit 2k+1 the sign of the imaginary part, where 1 means -1.

We call a group of 16 chips a segment, so the unique word has segments 0 to 3, and the 64-sample pilot period is a symbol. The symbol boundary of a path is where its pilot restarts at chip 0.

Arithmetic
----------

Every format below is two's complement unless it is called unsigned. ``>>>`` is an arithmetic shift right, so it rounds toward minus infinity.

Correlation term
  For a sample x and a chip r the term is conj(r) x. With r = a + jb (a, b = +/-1) this is (a xi + b xq) + j(a xq - b xi). For 8-bit samples a term lies in [-256, 256] and needs 10 bits. The value +256 occurs for x = -128 - 128j against r = -1 - j, and -256 against r = 1 + j.

Segment sum
  The sum of 16 terms. For 8-bit samples it lies in [-4096, 4096] and is kept in 15 bits, which also holds the tracking sums of 9-bit samples (below).

Phasor table
  An 8-bit phase p means the angle 2 pi p / 256. The table gives an 8-bit signed cos C(p) and sin S(p). It is built from the quarter-wave list Q(r), r = 0 to 64, which is round(127 cos(2 pi r / 256)) with halves rounded up::

    127 127 127 127 126 126 126 125 125 124 123 122 122 121 120 118
    117 116 115 113 112 111 109 107 106 104 102 100  98  96  94  92
     90  88  85  83  81  78  76  73  71  68  65  63  60  57  54  51
     49  46  43  40  37  34  31  28  25  22  19  16  12   9   6   3
      0

  With q = p[7:6] and r = p[5:0]:

  ===  ============  ============
  q    C(p)          S(p)
  ===  ============  ============
  0    Q(r)          Q(64 - r)
  1    -Q(64 - r)    Q(r)
  2    -Q(r)         -Q(64 - r)
  3    Q(64 - r)     -Q(r)
  ===  ============  ============

Rotation
  A sum v = vi + j vq is turned back by the phase p, that is multiplied by (C - jS) / 128::

    ri = (vi * C + vq * S + 64) >>> 7
    rq = (vq * C - vi * S + 64) >>> 7

  Adding 64 before the shift rounds to nearest with ties toward plus infinity, which is the product rounding that the requirements fix. For 8-bit samples the result stays within +/-5,747 per component.

Accumulator
  16-bit signed I and Q. Every add saturates to [-32768, 32767] per component.

Energy
  E(v) = max(abs(vi), abs(vq)) + (min(abs(vi), abs(vq)) >> 1), unsigned. For a 16-bit accumulator the largest value is 49,152, so E fits 16 bits. For wider operands the width is given where E is used.

Search
------

A search tests timing offsets o in a window of 64 samples x(o) to x(o+63) and, at each offset, 12 frequency hypotheses h = 0 to 11. Hypothesis h has an 8-bit phase step per segment, ``STEP[h]``, from ``HYP_STEP0`` to ``HYP_STEP2`` (hypothesis 4m+i in bits 8i+7:8i of ``HYP_STEPm``).

For segment s (0 to 3), the segment sum is

  c(s) = sum over k = 0..15 of conj(r(16s+k)) x(o+16s+k)

and it is rotated by the phase p = (s * STEP[h]) mod 256. The accumulator for (o, h) loads the rotated sum of segment 0 and adds the rotated sums of segments 1, 2 and 3 with saturation. Its energy is the result of (o, h).

The start command latches every search field (``CTRL.search_live`` and ``search_src``, ``SEARCH_FIRST``, ``SEARCH_COUNT``, ``PEAK_THR``, ``UW0`` to ``UW3`` and ``HYP_STEP0`` to ``HYP_STEP2``), so a later commit does not change a running search.

Offsets
  In replay the window is read from the frozen snapshot. Offset o is counted from the oldest sample in the snapshot, and the search covers o = ``SEARCH_FIRST`` to ``SEARCH_FIRST + SEARCH_COUNT - 1``. Sample o of the snapshot is at ring sample address (4 * B + o) mod 8192, where B is the ring's base word latched at the start command (see Snapshot buffer). Software must keep ``SEARCH_FIRST + SEARCH_COUNT + 62`` below the number of samples in the snapshot. Beyond that the window reads old ring contents, which the model does not predict.

  In live search the window is fed from the stream that ``CTRL.search_src`` selects. The first offset is the window whose newest sample is the 64th sample of that stream accepted after the start command, and every further accepted sample gives the next offset. The offset reported for a window is the stream's sample index of its oldest sample, modulo 8192. The search ends after ``SEARCH_COUNT`` offsets.

Schedule
  Lane k (0 to 3) takes hypotheses 3k, 3k+1 and 3k+2 of every offset, in that order, with the four segments of a hypothesis in consecutive cycles. All four lanes work on the same offset, so an offset takes 12 cycles when nothing is inserted. A tracking cycle (below) is inserted only between two hypotheses, that is before a segment 0, and stops all four lanes for that cycle. In replay a new offset starts in the cycle after the last segment of the previous one, so the figure ``search_offset_cycles`` is exactly 12. In live search an offset waits for its sample.

Candidate list
  Results are kept in a list of 16 candidates, each holding the energy (16 bits, unsigned), the offset (13 bits) and the hypothesis (4 bits). A result enters only if its energy is at least ``PEAK_THR``. The list is ordered by the 33-bit key {energy, ~offset, ~hypothesis}, largest first, so that among equal energies the smaller offset and then the smaller hypothesis come first. Keys are unique in a search of at most 8192 offsets, so the list after a search does not depend on the order in which results arrive. A longer live search can hold two entries with one key. A result enters when the list has fewer than 16 entries or its key is larger than the last entry's key, which then drops out. The start command empties the list.

  The freeze command copies the whole list, with its entry count, into a second list that software reads, and sets the interrupt bit ``freeze_done``. The copy holds every result entered before the cycle in which the freeze acts. The copy changes only at the next freeze, so two reads of one candidate never mix two candidates.

Search cycle counter
  ``SEARCH_CYCLES`` counts the ``acq_clk`` cycles from the first segment issued by a search to the last one, both included. The testbench divides it by ``SEARCH_COUNT`` for the throughput figures.

The search ends when the last result has been entered. ``STATUS.search_busy`` then falls and the interrupt bit ``search_done`` is set. A start command during a search restarts it. The stop command ends it without setting ``search_done``.

Tracking
--------

Each path (``sat`` and ``ter``) has its own tracking state, updated on every accepted sample while ``CTRL.trk_sat_en`` (or ``trk_ter_en``) is 1:

================  ======  =============================================================
state             bits    meaning
================  ======  =============================================================
tau               6       timing: the sample index, modulo 64, at which the pilot starts
phase             16      carrier phase accumulator, one turn is 65536
freq              16      signed phase step per sample, one turn is 65536
dll               8       signed early-late integrator, cleared every symbol
lock_count        2       saturating lock counter
lock              1       lock flag
metric            16      last published metric (unsigned)
ended             1       the previous update ended a symbol
================  ======  =============================================================

The load command for a path (``COMMIT.trk_sat_load`` or ``trk_ter_load``) sets tau and freq from ``TRK_SAT`` (or ``TRK_TER``) and clears phase, dll, lock_count, lock, metric and ended. The frequency step e * 2^ki is applied at full width before saturation, and the dll threshold is compared at full width, so a threshold above 127 never moves tau. The handover comparison of metrics is made at 17 bits, without wrap. An ``acq_rst_n`` reset clears all of them.

Let n be the index of the accepted sample in its stream, counted from 0 after ``acq_rst_n``, and x(m) the stream's samples, with x(m) = 0 for m < 0. The update for sample n works on the prompt window x(n-16) to x(n-1), whose newest chip phase is c = (n - 1 - tau) mod 64. The chips are r(k') with k' = (c - 15 + k) mod 64 for k = 0 to 15, from the unique word of the configuration copy, not the one a running search latched.

1. Early and late samples are the sums of adjacent samples, 9 bits per component::

     early(k) = x(n-16+k) + x(n-17+k)
     late(k)  = x(n-16+k) + x(n-15+k)

2. Both lanes of the path form the segment sum of their 16 samples against the 16 chips (15 bits; a term can reach 512) and rotate it by the phasor index phase[15:8]. The early result is written to the path's early entry and the late result to its late entry, replacing the old values. The results stay within +/-11,494.

3. The discriminator reads both entries. With P = early + late (17 bits):

   - the phase error e is the sign of Pq (-1, 0 or +1), negated when Pi < 0;
   - phase becomes phase + freq + e * 2^kp (modulo 65536), and then freq becomes freq + e * 2^ki, saturated to 16 bits, where kp and ki are ``TRK_GAIN.kp`` and ``TRK_GAIN.ki``;
   - d is the sign of E(late) - E(early), and dll becomes dll + d, saturated to 8 bits.

   The new phase is used by the next sample of the path.

4. When c = 63, the update ends a symbol, unless the path's previous update ended one. After tau steps up, the next update sees c = 63 again, and that repeat belongs to the new, one sample longer symbol. The flag is cleared by the load command. At a symbol end:

   - metric = E(P), which fits 16 bits;
   - lock_count counts up (to 3) when metric >= ``LOCK_THR``, else down (to 0); lock is set at 3 and cleared at 0;
   - if dll >= ``TRK_GAIN.dll_thr`` then tau = tau + 1; if dll <= -``dll_thr`` then tau = tau - 1 (both modulo 64); dll is cleared. A threshold of 0 moves tau only on a non-zero dll;
   - the handover rule below runs, and the path's symbol strobe ``trk_<path>_sym`` is asserted with the new tau, freq, metric and lock.

Every update, symbol end or not, asserts ``trk_<path>_upd`` for one cycle, exactly one edge after the edge that writes its entries, with ``trk_<path>_phase`` = the phasor index that the update used (phase[15:8] before step 3). The outputs are described in the interface description.

Latency
  We count from the ``acq_clk`` edge that accepts a sample (``valid`` and ``ready`` both 1) to the edge that writes its tracking entries. The limit is 10 edges. The worst case is 9, for a request that arrives just after a hypothesis started: input register 1, live window 2, the scheduler's decision at the next hypothesis boundary registered at 5, issue 6, correlate 7, rotate with the entry read beside it 8, add and write 9. The discriminator then steps phase, freq and tau no later than the edge that accepts the path's next sample, and that sample's chip slice and phasor index are taken at the edge after it. Because ``trk_<path>_upd`` rises exactly one edge after the write, the testbench measures the latency as the edge that raises ``trk_<path>_upd``, less one, less the accepting edge.

Order of the paths
  Updates of the two paths are processed in the order their samples were accepted. Samples accepted in the same cycle are processed satellite first.

Handover
--------

The active path is the one the demodulator is told to use. After ``acq_rst_n`` it is the satellite path and the sequence number is 0. A handover command is one cycle of ``ho_valid`` with ``ho_path`` (0 satellite, 1 terrestrial) and ``ho_seq``, which counts the commands modulo 256 starting with 1.

A handover is decided only at a symbol end of its target path, after that path's symbol update:

1. A pending software request (``COMMIT.ho_request`` with ``COMMIT.ho_target``) for this path is issued and cleared. A second request replaces a pending one.
2. Otherwise, when ``CTRL.ho_auto`` is 1, the path is not the active one, its lock is 1, and either the active path's lock is 0 or this path's metric is larger than the active path's metric plus ``HO_HYST``, the handover is issued.

An issued handover makes the target the active path, asserts ``ho_valid`` and sets the interrupt bit ``handover``. A request for the path that is already active is issued like any other. Requests made while the target's tracking is off wait until it is on.

Snapshot buffer
---------------

The ring holds 2048 words of 64 bits, 8192 samples. A word holds four consecutive samples, the oldest in bits 15:0, each as {I, Q} with I in the upper byte. Word address bits 10:8 select the bank and bits 7:0 the row, so one bank is active at a time.

Capture writes the stream that ``CTRL.ring_src`` selects while ``CTRL.capture`` is 1. Samples are packed four to a word and each full word is written at the write pointer W, which then advances modulo 2048. The ring counts its valid words V up to 2048. The base word B = (W - V) mod 2048 is the oldest valid word.

Capture restarts, which clears V and the packer, when capture is turned on, when ``ring_src`` changes while capture is on, and when the engine leaves park with capture on. W keeps its value. A partial word is dropped. A restart asked for in park acts when the engine leaves park.

Requests on the banks
  In one cycle at most one bank access takes place. The arbiter grants in this order: capture write, guard correlator read, replay read. A request that loses waits and is granted in a later cycle, and the capture write never waits. The arbiter decides and drives the bank enables in the same cycle. Read data reaches the requesting unit three cycles after the grant, through the bank's capture register and the bank select register.

BIST
  While ``bist_en`` is 1 the banks are driven from the ``bist_`` bus and functional requests are not granted. A capture write that falls into that time is lost, and the ring's contents are not defined after BIST. Software stops capture and search before the chip runs BIST. The sequence at the SRAM pins is in the interface description.

Guard correlator
----------------

The guard correlator works on the ring's stream while ``CTRL.gcor_en`` and ``CTRL.capture`` are both 1. With FFT length N (1024, 2048 or 4096, from ``GCOR_CFG.n``) and guard length G (N/32, N/16, N/8 or N/4, from ``GCOR_CFG.g``), it keeps

  S(n) = S(n-1) + p(n) - p(n-G),   p(m) = round(x(m) conj(x(m-N)) / 64)

where the rounding is (v + 32) >>> 6 on each 17-bit component, so p lies in [-510, 512]. The history count h is the number of ring samples since the last clear, before the current one. p(n) is 0 unless h >= N, so x(n-N) is in the history. S is then exactly the sum of the last G products. It needs 21 bits and never overflows, so it does not saturate.

The metric is E(S) (20 bits) and the phase is an 8-bit angle from a CORDIC. The metric is valid once h >= N + G.

CORDIC
  Start with (x, y) = (Si, Sq) and z = 0. If x < 0, take (x, y) = (-Si, -Sq) and z = 32768. Then for i = 0 to 11, with the table A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5: if y >= 0 then (x, y, z) = (x + (y >>> i), y - (x >>> i), z + A(i)), else (x, y, z) = (x - (y >>> i), y + (x >>> i), z - A(i)). z is kept modulo 65536, and the phase is ((z + 128) mod 65536) >> 8.

Symbol peak
  Valid metrics are taken in blocks of N + G samples, starting with the first valid one after a clear. In each block the largest metric is kept with its position in the block (0 to N+G-1) and its phase. A later equal metric does not replace it. At the end of a block these three are published in ``GCOR_RES0`` and ``GCOR_RES1``, the block count advances modulo 256 (the first block reads 1), and the interrupt bit ``gcor_block`` is set.

Clear
  S, h, the block and the published results are cleared when a commit changes N, G or ``ring_src``, when ``gcor_en`` or ``capture`` turns on, and when the engine leaves park. The new setting applies from the next ring sample. The configuration engine makes the test one cycle ahead, against a copy of the settings that the correlator saw at its last clock edge, and passes it on as one registered flag. Without this the moving sum would keep a permanent error, or would multiply samples across a gap in time.

Reads of the ring
  For each sample the correlator needs x(n-N), and, once h >= N + G, x(n-G) and x(n-G-N). It reads whole words, three words per four samples, and never reads a sample older than its history.

Park and the clocks
-------------------

``acq_clk`` is split into five gated groups by root gates placed next to the clock pin: search (window, lanes, hypothesis file, scheduler, peak detector), ring, guard correlator, tracking, and stream inputs. The park control, the reset synchronizers, the crossing receivers and the engine's configuration copy stay on the free-running clock. Synthesis adds fine-grained gates by enable in every group. The ``pclk`` domain is gated by register write enables.

Parking
  When ``CTRL.park`` is committed as 1, the engine stops in this order: both ``ready`` outputs fall, the search stops at the end of the current offset (its position is kept), capture and the guard correlator stop, and the tracking pipeline drains. When no lane, ring request or tracking update is in flight and every strobe output (``ho_valid``, ``trk_*_sym``, ``trk_*_upd``) is 0, the root gates close and ``STATUS.parked`` is set. A front end that offers samples in park sees ``ready`` at 0, so no sample is lost without notice.

Leaving park
  Committing ``CTRL.park`` as 0 opens the gates. One cycle later ``STATUS.parked`` falls, a stopped search goes on from where it stopped, and capture restarts with a clear (Snapshot buffer, Guard correlator). Tracking state is kept, but the lock flags are cleared, because samples were not seen. The lock counters keep their values.

BIST and park
  The first stage of ``bist_en`` is on the free-running clock and holds the ring's root gate open from its rise until the exit sequence has ended, whatever the park state.

Reads in park
  Registers held in plain flops stay readable. Reads that need a clocked read port (hypothesis entries and the frozen candidate list) are refused with ``apb_pslverr`` in the access cycle while ``COMMIT_STATUS.parked`` is 1, and after the read handshake if the engine serves them while the gates close or are closed, before that flag rises.

After ``acq_rst_n`` the engine is parked.

Configuration and resets
------------------------

Software writes the configuration registers in the ``pclk`` domain and then writes ``COMMIT``. The write copies the configuration and the command bits into holding flops, which have no reset and do not change until the transfer has ended. A four-phase request and acknowledge handshake carries them to ``acq_clk``, where the engine's configuration copy is loaded in one cycle and the commands act in that cycle. While the handshake is busy, writes to configuration registers and to ``COMMIT`` are refused with ``apb_pslverr``.

Reads of engine registers use a second four-phase handshake. The ``pclk`` side holds the address, and the engine side returns the data and an error flag.

Each side tells the other that it is out of reset with a level flag, ``apb_alive`` from the ``pclk`` side and ``engine_alive`` from the engine. Each side answers the other's flag with a registered copy of its own synchronized view of it (``engine_alive_seen`` and ``apb_alive_seen``), and lowers that answer at the edge at which it drops its own half of both handshakes (the requests on the ``pclk`` side, the acknowledges on the engine side). A reset drops its side's flag at once, and the flag rises again only after the answer has been seen low. So a reset of any width reaches the other domain and clears the handshake state there. Each receiver that a side waits on resets to the value that holds the side back, so no side takes a synchronizer's reset value for a sample of the other domain. A reset of one domain alone therefore never creates a commit and never leaves a read waiting.

===================  ===================================================================================
reset                effect
===================  ===================================================================================
``presetn`` alone    Clears the APB registers and both sides of both handshakes. A commit in flight is dropped, so the engine keeps its configuration copy and runs on. A read in flight is dropped. The interrupt mask clears, so ``apb_irq`` falls. ``COMMIT`` writes and reads of engine registers are refused until the engine has answered the reset.
``acq_rst_n`` alone  Clears the engine: configuration copy to reset values (parked), tracking, search, hypothesis file (every entry reads 0), ring pointers, guard correlator, interrupt status, and both sides of both handshakes. The APB registers keep their values. While it is asserted, and until ``engine_alive`` has risen after the ``pclk`` side's answer and been synchronized into ``pclk``, ``COMMIT`` writes and reads of engine registers are refused with ``apb_pslverr``, and both ``ready`` outputs are 0.
===================  ===================================================================================

The ``acq_rst_n`` synchronizer has two stages, and every unit leaves reset at the same edge, the second after ``acq_rst_n`` rises.

In ``scan_mode`` the resets come straight from the pins, bypassing the synchronizers.

Clock-domain crossings
----------------------

``acq_clk`` and ``pclk`` are asynchronous, and ``u_apb_regs`` and ``u_apb_engine`` meet only at the signals below. Every flag is a level and is taken by a two-flop synchronizer (``acq_sync2``) in the receiving domain. Every word is held by its sender while the flag that goes with it is up, and the receiver loads it only in a cycle enabled by its own synchronized copy of that flag. The words have no reset, because a receiver can still act on a flag that it synchronized before the sender's reset. The constraints bound each crossing to 7.07 ns (one ``acq_clk`` period less its setup uncertainty), so a held word has settled before its flag has passed the second synchronizer stage.

========================================================  ===========  ===========  ==============================================================
signal                                                    from         to           scheme
========================================================  ===========  ===========  ==============================================================
``commit_req``, ``read_req``, ``apb_alive``               ``pclk``     ``acq_clk``  synchronizer
``engine_alive_seen``                                     ``pclk``     ``acq_clk``  synchronizer
``commit_ack``, ``read_ack``, ``engine_alive``            ``acq_clk``  ``pclk``     synchronizer
``apb_alive_seen``                                        ``acq_clk``  ``pclk``     synchronizer
``parked``, ``irq_status`` [5:0]                          ``acq_clk``  ``pclk``     synchronizer, one per bit
holding flops (``hold_ctrl`` to ``hold_command``)         ``pclk``     ``acq_clk``  held, loaded on the synchronized ``commit_req``
``read_word`` [9:0]                                       ``pclk``     ``acq_clk``  held, taken on the synchronized ``read_req``
``read_data`` [31:0], ``read_error``                      ``acq_clk``  ``pclk``     held, taken on the synchronized ``read_ack``
``acq_rst_n``, ``presetn``                                pin          own domain   asserted asynchronously, released by ``acq_reset_sync``
========================================================  ===========  ===========  ==============================================================

The interrupt status bits are independent, so two bits set in one ``acq_clk`` cycle can reach ``pclk`` one cycle apart. That is harmless because ``apb_irq`` is an OR of the masked bits.

The crossing check of sign-off verifies the structure only. In ``shift``, where the resets bypass their synchronizers, it takes ``scan_en`` as 0 and accepts the resets and ``scan_mode`` on their listed reason. That each word stays stable while it is sampled follows from the handshakes. The testbench exercises it with commit and read traffic, including a reset of each domain alone in mid-transfer.

Corner cases
------------

These rules complete the sections above where two events meet. The testbench checks the ones that a port or register can show.

Search
  A live search takes the samples accepted at or after the edge at which the start command acts. ``SEARCH_DONE`` counts the offsets whose last segment has been issued, and ``SEARCH_CYCLES`` stops only while the search group's clock is stopped, so the cycles before the gates close and after they open are counted. A ``SEARCH_COUNT`` of 0 ends the search at the edge at which the start acts, also in park. ``search_busy`` is then 0, ``search_done`` is set as at any other end, and ``SEARCH_CYCLES`` stays at 0. A stop keeps the list as it stands, drops later results, and clears ``search_busy`` without the interrupt. ``search_busy`` falls, and ``search_done`` is set, one edge after the last insert. A start and a freeze in one commit act in that order, so the copy is empty. A candidate place beyond the count reads 0 in both words. The first live offset after leaving park mixes samples from before and after park.

Commands in park
  A commit while the engine is parked still acts. Each command opens its group's root gate for one edge, so tracking loads, handover requests and the search start, stop and freeze act in park. At that edge each command makes every change that a register or port shows, so none waits in park for a second edge. A search started with offsets stays busy until the unpark, or until a stop ends it. An interrupt pulse from a stopped group is counted only in the cycle after that group's clock edge.

Ring and guard correlator
  A change of N, G or ``ring_src`` clears the correlator even while it or capture is off. Committed in park, the clear acts when the engine leaves park. Changing ``GCOR_CFG.n`` between 2 and 3 (both 4096) is not a change. A ring sample in the cycle of a clear is the first sample of the new history. A capture write that meets BIST is lost, but W and V advance. A capture restart in the cycle that writes the last full word still writes it, with V = 0 and B = W + 1.

Park
  A park commit always completes. If the unpark is committed while the engine drains, the gates close for at least one cycle and a normal unpark follows.

Tracking
  The interrupt bit ``<path>_lock_change`` is set on any change of the lock flag, from a symbol update, from leaving park or from a load. ``trk_<path>_lock`` follows the flag only with ``sym`` and when the engine leaves park, so a load does not change the output. ``sym`` and ``ho_valid`` rise two cycles after the update's phase step. A software request that arrives in the cycle in which a pending one is issued stays pending.

  A load acts at the edge at which its path's state takes the loaded values. It drops every update of that path whose sample was accepted before that edge and whose discriminator step comes no more than one edge before it, and a dropped update keeps its entries and its ``trk_<path>_upd``, both from the state before the load, but makes no step and ends no symbol, so it raises no ``trk_<path>_sym``, leaves timing, freq, metric and lock at the ports unchanged, and takes no handover decision. A load at or before the accepting edge makes the update wholly from the loaded state, and a load two or more edges after the step finds the update complete, strobe and handover decision included, and replaces its results. A pending handover request therefore waits for the path's next symbol end that is not dropped. With no search running, a symbol end accepted at edge A writes its entries at A+6 and steps at A+10, so loads that act at A+1 to A+11 drop it.

Resets and the APB
  ``presetn`` alone during a commit drops it if the engine has not yet seen the request, and otherwise the engine applies it in full from the holding flops. The same holds for a read. After a reset of either domain, ``COMMIT_STATUS.engine_reset`` reads 1 until both flags have been answered and seen high again. After ``acq_rst_n`` this lasts at least three ``pclk`` edges, even for a pulse much shorter than a ``pclk`` period, and ends about three ``pclk`` cycles after the engine's release. After ``presetn`` it reads 1 from the first access and for at least the first three ``pclk`` cycles after the slave leaves reset, also while the engine runs, and ``parked`` reads 1 until its synchronizer holds a sample. A read that the engine answered before ``acq_rst_n`` may end with that answer instead of ``apb_pslverr``, because the answer is held through the reset. Two resets of one domain closer together than the round trip of its flag (about four ``pclk`` cycles) can look like one to the other side, and a commit or read made between them then counts as made after the second. A write to ``IRQ_MASK`` while a commit is busy is refused like any configuration write. An unaligned address is not in the map. A read of ``COMMIT`` returns 0 without error. Reads of 0x200 to 0x3FF in park, ``CAND_COUNT`` included, are refused by the synchronized ``parked`` flag. An access phase that arrives without its setup phase gets one wait state.

Unit boundaries
---------------

The units of the plan keep their names, except that ``u_apb`` is built as two instances, ``u_apb_regs`` on ``pclk`` and ``u_apb_engine`` on ``acq_clk``, which meet only through the crossings. Inside the top level they meet at these signals, all on ``acq_clk`` unless noted:

=====================  =====================  ======================================================================================
from                   to                     signals
=====================  =====================  ======================================================================================
``u_clk``              all                    gated clocks ``clk_search``, ``clk_ring``, ``clk_gcor``, ``clk_trk``, ``clk_sin``, and ``park_stop`` (stop new work), ``parked``, ``unpark`` (one-cycle pulse after the gates open), ``bist_stage1``
units                  ``u_clk``              ``*_idle`` flags, used by the park sequence
``u_apb_engine``       all                    configuration copy ``cfg_*``, one-cycle commands ``cmd_*``, read address ``rd_addr``
units                  ``u_apb_engine``       status flops, read port data (two cycles after ``rd_addr``), interrupt pulses ``irq_*``
``u_sin``              ``u_win``, ``u_ring``  accepted samples per stream with their index (``live_sat_*``, ``live_ter_*``)
``u_sin``              ``u_seq``              two kept copies each of ``live_sat_valid`` and ``live_ter_valid``, from which the scheduler raises tracking requests
``u_sin``              ``u_trk``              18-sample live window per stream and the index of its newest sample
``u_trk``              ``u_seq``, lanes       tracking operands per path: the early and late samples, the chip slice and the phasor index
``u_seq``              ``u_trk``, lanes       tracking grant per path (``trk_ack_*``)
``u_hyp``              ``u_trk``              tracking read port, and a flag per path when its entries are written
``u_ring``             ``u_win``              replay word read (request, grant, data three cycles later), base word B
``u_ring``             ``u_gcor``             guard read (request, grant, data), new ring sample with its history clear
``u_apb_engine``       ``u_gcor``             ``cfg_gcor_change``, the registered test for a clear by configuration
``u_clk``              ``u_apb_engine``       ``gcor_enable``, the guard correlator's root gate enable
``u_lane``             ``u_peak``             segment-3 sums from the add stage, with offset and hypothesis
=====================  =====================  ======================================================================================

Lanes
-----

``LANES`` is 4. The first synthesis (run r01 of the run records, commit 8bb4179) gave 81,293 cells at four lanes, of which 72,187 are logic cells (buffers and tie cells left out) and 9,746 are flops. Each lane is about 8,550 cells, so even four lanes are about 2.4 times the plan's estimate of 33,000, and five or six lanes would only move further from it. Four is therefore both the smallest allowed value and the one nearest the estimate, and five and six were not built. At four lanes an offset takes 12 cycles (48/L), which the bench measures as ``search_offset_cycles``.

The scheduler's decision is registered before it reaches the lanes, together with the window's segment, already turned by its chips. The tracking grant is registered inside each lane, in nine copies: eight drive the operand select of two samples each, and one the control fields. The scheduler raises a tracking request itself from the live sample and the path's enable, and keeps its own copy of the pending flags, so the decision does not wait for the tracking controller. It forms the request twice, once for its own issue decision and once for the grant to the lanes and the tracking controller, each from its own copies of the live flags, the pending flags and the hypothesis flag. The window's segment select comes from eight copies of the segment register and its quarter turn from a register that holds the current segment's chips, with the following segment's chips held beside it. The issue fields and the turned segment load whenever an offset is in progress or may start, so a tracking cycle loads them one cycle early with the values of the search issue that follows it. The window shifts on the registered last-segment flag, and its enable is a register too. A lane then has four stages: issue, correlate, rotate with the entry read beside it, and add. The accumulate loop is one cycle: the read register, the 16-bit saturating adder and the write-to-read bypass mux feed the read register again, because the next segment of a hypothesis is in the read stage while the previous one is in the add stage. No multicycle path is used.

Hypothesis file
---------------

16 entries of 16-bit I and Q in flops: 0 to 11 for the search, 12 to 15 for tracking (satellite early, satellite late, terrestrial early, terrestrial late). Lane k writes its search entries 3k to 3k+2 and its tracking entry 12+k, so no two write ports ever meet on one entry. It has six read ports: one per lane, one for the tracking controller and one for software. Each read port is registered. A lane's port returns the value being written when it reads an entry in the cycle of a write to it, which the accumulate loop needs. The software port registers its address first and then reads the entries, so a read whose address arrives in the cycle of a write also returns the written value. The tracking controller reads a path's entries only after they have been written, and their next write is a sample period away, so its port has no bypass path.

Floorplan
---------

The plan's estimate, which the first synthesis replaces, is 5,500 flops and 27,500 other cells, about 0.75 to 0.78 mm2 of standard cells beside 0.745 mm2 of SRAM (eight macros of 784.48 by 118.78 um). At 52% utilization the core is about 2.94 mm2, about 2,170 by 1,356 um at 1.6:1.

The outline follows the synthesized area at 52% utilization and 1.6:1. The first placement (run r01) gave a die of 2,562.24 by 1,614.06 um and a core of 2,542 by 1,591 um, larger than the plan's estimate because the design has about 2.4 times the estimated cells.

RTL freeze fixed the RTL of commit 2028c6d and the outline computed from its synthesized netlist: a die of 2,591.52 by 1,632.96 um and a core of 10.08, 11.34 to 2,581.44, 1,621.62 um (2,571.36 by 1,610.28 um, 1.60:1), for 1.220 mm2 of standard cells at scan size grown by 15% and 0.745 mm2 of SRAM at 52%. The outline is kept in the flow's block settings and the floorplan reads it instead of computing it. A later RTL change needs a reason from a report, a review or a failing test. The layout runs from r31 on use the RTL of commit 8dba909, which adds the reset handshake between the domains, the rule for a tracking load against an update in flight and the end of a zero-count search start at its own edge, each for a test that failed on the frozen RTL (testbench notes, Runs).

The SRAMs stand in the south-east as 2 columns by 4 rows, all signal pins on one long edge, facing channels: row 1 (R0) faces a channel of 100 um along the south core edge, rows 2 (MX) and 3 (R0) face a middle channel of 120 um, and row 4 (MX) faces the logic region. A gap of 100 um between the two columns joins the channels for the few nets that must cross. The plan's 70 and 80 um channels and 60 um gap were widened because the channels carry every shared bus of the banks that face them: at the plan's widths a short global route (run r07) overflowed by 9,873, at these widths (run r09) by 541. A strip of about 500 um west of the SRAMs holds the ring control, the guard correlator and the BIST registers, with the ``bist_`` and ``scan_`` pins on the south edge below it. Above the SRAMs the logic runs west to east in data-flow order: stream inputs at the west pins, the window, the lanes around the hypothesis file with two lanes on each side, then the peak detector and the tracking controller at the east pins. The APB registers are along the north edge.

No vertical layer is free over an SRAM row, so no signal may cross one. Three rules keep the ring's wiring in the channels. Every input bus shared by banks in more than one channel (address, write data, the BIST buses) gets one buffer per channel, fixed at the channel's west mouth, and only the trunk between the mouths runs north-south, in the strip. Each bank's capture register is fixed beside its read data pin, with the select gates that only its own channel's registers reach and the one-hot select register that gates them. The gated capture registers are ORed within each channel, so one 64-bit read bus leaves each channel, and the final OR and the read data register sit in the strip. Soft blockages keep the placer out of the south and middle channels, where only those fixed cells and the buffers of the channel buses stand, and each scan chain that enters a closed channel walks it out and back from its west mouth.

The five root gates stand in the rows just inside the ``acq_clk`` pin, moved there before the clock tree is built. The kit's scan clock gate comes in one size, and as the root of a group that reaches 900 um it drove 261 fF with 1.64 ns of slew (run r16). Each root gate therefore drives one ``sg13g2_buf_16`` in the row below it, and the group's tree is built from that buffer. Park still stops every gated tree, because the buffer follows the gate. On the placement of run r20 this took the root gates' output slew at the slow corner from 0.76 to 1.24 ns down to 0.12 to 0.13 ns.

The clock gates inside the units are the same 1 x cell, placed by their enable logic, while the tree builder starts each gated tree at the centre of its registers. Every inner gate whose registers' centre lies more than 50 um away therefore drives an ``sg13g2_buf_16`` beside it (137 gates). Before that, a gate of ``u_trk`` drove 188 fF with 1.16 ns of slew, and its branch, the latest in the design at 4.5 ns, set the target to which the tree builder pads every other branch with delay buffers.

The tree builder estimates clock wires at 0.6 ohm/um and 0.17 fF/um, which is the extracted resistance of every routing layer (0.44 ohm/um) with an allowance for vias. With the platform's 2.49 ohm/um it saw long branches as slow and put a buffer every 100 um. Branch buffers now stand every 300 um. On the same placement these two changes and the gate buffers took the registers' mean latency at the slow corner from 4.31 to 3.30 ns (placement parasitics), the balancer's delay buffers from 9.5 to 3.2 per register, and the hold buffers after the tree from 1,680 to 600 (the clock trials of run r24).

The tree builder balances the gated groups by their insertion delay, so every group's registers see about the same latency, while the root gates see much less. A root gate's enable therefore has less than a period by the difference, and its drivers must stay close to the gate's inputs in logic depth. The free-running registers get the same latency through a chain of delay buffers at the root of their tree. ``make clock-report`` prints each group's latency, skew and worst clock slew at the typical corner.

A register, clock gate or SRAM that the tree builder hangs directly on a branch net more than 150 um from the net's driver gets a buffer beside it, shared by up to 8 such sinks within a 60 um box. Without it, such sinks saw up to 362 ps of clock slew at the typical corner (run r20), against a limit of 150 ps. After that step the tree is timed, and every register or SRAM clock pin still over 120 ps at the slow corner gets a buffer in the same way. This catches sinks hung on a trunk net near its driver (``u_ring/sel_hot[2]`` read 255 ps, and 310 ps at typical once routed in run r21).

Once routed, the ECO stage gives every clock buffer whose net reads more than 0.25 ns of slew at the slow corner, on extracted wires, the next size up. In run r25 the ring registers' level-3 net ran from one ``sg13g2_buf_8`` to four leaf buffers up to 800 um apart (0.52 pF, 0.42 ns of slew) and held the BIST registers 0.55 ns behind the mean of the port registers. With an ``sg13g2_buf_16`` there the latest of them arrives 0.23 ns earlier on the same wires (12 buffers were resized in run r26).

The capture registers, their select gates and the channel bus buffers are fixed by the floorplan until the clock tree is built, and only placed after it, so that repair can size them for the channel wires that they drive.

Each capture group's tree must stay in its own channel, since a leaf net that crosses a row has no vertical track. The tree builder merges touching hard blockages and macros into one obstruction and moves buffers out of it, so the cell blockage of the column gap stops at each pair of rows and leaves the middle channel open. With one blockage over all four rows, the trees of the middle channel's capture groups were built below row 1 and above row 4 (run r14). A clock net over the fanout limit of 8 after the tree gets one buffer for each group of up to 8 loads.

Rows stop at the SRAMs' halos, and a row that overlaps an SRAM is split around it, so no followpin runs over a macro's Metal1.

Signals use Metal1 to Metal5. The grid uses Metal1 followpins, Metal5 horizontal straps and TopMetal1 vertical straps, which carry the block's supply pins. Because Metal1 and Metal5 both run horizontally, the followpins join TopMetal1 by stacked vias. The Metal5 straps cross the SRAM rows to pick up the macros' Metal4 supply pins. TopMetal2 belongs to the chip.

Timing budget
-------------

The usable period at the slow corner is 7.29 ns less 0.22 ns of uncertainty and the 5% derate, about 6.7 ns. The SRAM's clock-to-output is 5.2 ns at the slow corner, so every bank has its own 64-bit capture register placed at its pins, and the bank select follows one cycle later. The SRAM inputs need up to 1.05 ns of hold at the slow corner, which is repaired on the shared bus before it fans out to the banks. Inputs are registered at the pins and every output is driven from a flop.

Test
----

Scan uses muxed-D flops with nine chains, 0 to 7 on ``acq_clk`` and 8 on ``pclk``. ``scan_mode`` forces the root gates on and takes the resets from the pins. In ``scan_mode`` the functional bank enables, ``A_BIST_EN`` and ``A_BIST_MEN`` are held low, so scan shift never operates a bank. The SRAMs are tested only through their BIST ports.

The chains are stitched by placement. A chain never starts or ends on a capture register, whose gated clock comes late and would break the port skew limit, never ends on a synchronizer's first stage, and never ends on a flop without reset, so every ``scan_out`` is known after reset.
