hopeite-acq integration notes
=============================

``hopeite_acq`` is placed once on the receiver chip as a hard block, between the two tuner front ends in the west and the demodulator in the east. It is a flat layout on IHP SG13G2 with eight ``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros inside, two asynchronous clocks (``acq_clk`` at 137.14 MHz and ``pclk`` at 50 MHz) and one supply pair.

The block is signed off on run r31, the layout of the current RTL and flow, whose sign-off run ended ``SIGNOFF PASS`` in every mode and corner (README, Targets and results). Every figure below names the run that made it. The views, the read-back figures and the power figures below were made from r31's routed database. Release 1.0, the database of run r21, is the frozen RTL's and is not the signed-off layout.

Outline and pins
----------------

The die is 2,591.52 by 1,632.96 um with its origin at the south-west corner, and the core is 10.08, 11.34 to 2,581.44, 1,621.62 um. The outline is frozen (hopeite-acq specification, Floorplan), so it does not change between runs.

The 464 signal pins sit on the die edge, each 0.2 um wide, on Metal2 on the north and south edges and on Metal3 on the east and west edges. The sides follow the data flow: the sample streams come in from the west, the handover and tracking outputs leave to the east, APB and the clocks and resets enter from the north, and the BIST bus and the scan ports are on the south edge below the strip west of the SRAMs. The table below is generated from the database (``make pin-table RUN=...``, ``scripts/pin_table.py``), so it must not be edited by hand. It lists each bus once per edge with the span of its pin centres.

.. include:: integration_pins.rst

In run r31 the edges hold 86 pins on the north edge, 36 on the west, 108 on the east and 234 on the south. The chip's routes must reach each pin from outside the outline, on the pin's own layer.

The LEF abstract blocks Metal1 to Metal5 and TopMetal1 over the whole outline, because the block routes signals on Metal1 to Metal5, carries its grid on Metal5 and TopMetal1, and is filled on every one of those layers. No chip wire may cross the block below TopMetal2. TopMetal2 is left free for the chip.

Supplies and the chip grid
--------------------------

The block has one supply pair, ``VDD`` (1.2 V nominal) and ``VSS``. Both are pins on the block's own TopMetal1 straps, which run north-south over the whole core, 3.2 um wide at a pitch of 76.8 um for each net:

=======  ==========  ======================================  ===================
pin      straps      x of the first and last strap (um)      y extent (um)
=======  ==========  ======================================  ===================
``VDD``  33          66.88 to 2,527.68 (left edges)          11.12 to 1,621.84
``VSS``  34          28.48 to 2,566.08 (left edges)          10.71 to 1,622.25
=======  ==========  ======================================  ===================

Inside the block the standard cells take their supply from Metal1 followpins, which join the TopMetal1 straps by stacked vias. Metal5 straps cross the SRAM rows and pick up the macros' Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` to ``VDD``, ``VSS!`` to ``VSS``). The block has no ring and no pin on any other layer.

The chip grid meets the block from TopMetal2. We expect horizontal TopMetal2 straps across the block, joined by TopVia2 to every TopMetal1 strap of the same net that they cross. Because each strap runs the full height of the core, every TopMetal2 strap crosses all 67 of them, and the block's own grid spreads the current from there. The supply pins are covered by the TopMetal1 obstruction in the abstract, so the chip's router must treat the pin shapes as via landing areas only.

IR drop
~~~~~~~

The specification's limit is a static drop of 3% per rail, and it is divided between the block and the chip because their drops add. The flow's own analysis of run r31 (its final report at the slow corner, with the supply applied at the TopMetal1 pins) gave:

=======  ================  ================  ==============================
rail     worst drop        share of 1.2 V    left for the chip grid
=======  ================  ================  ==============================
``VDD``  27.9 mV           2.32%             0.68% (8.1 mV)
``VSS``  28.0 mV           2.34%             0.66% (8.0 mV)
=======  ================  ================  ==============================

The analysis used the flow's own power estimate of 192 mW, which is about twice the block's measured load power below, so the block's share is pessimistic. The sign-off's static IR item on r31, with ideal supplies at every TopMetal1 pin, reads 0.94 mV (0.078%) on ``VDD`` and 0.72 mV (0.060%) on ``VSS``. The chip grid must keep its drop from the chip's supply pads to the block's TopMetal1 straps within 0.66% of the supply (8.0 mV) on either rail, or the chip owner must show with the block's measured power that the sum stays within 3%.

Clocks
------

============  ===========  =====================  ===============================================================
clock         frequency    pin                    notes
============  ===========  =====================  ===============================================================
``acq_clk``   137.14 MHz   north, x = 1,053.6 um  from the sample-rate PLL, 25 MHz in scan shift
``pclk``      50 MHz       north, x = 1,054.6 um  APB clock, asynchronous to ``acq_clk``, 25 MHz in scan shift
============  ===========  =====================  ===============================================================

Both trees are built inside the block, so the chip delivers each clock to the pin only. The insertion delay from the pin to the block's registers is in the timing models as the clock pins' ``min_clock_tree_path`` and ``max_clock_tree_path``. In run r31 it is:

===========  ==================  ==================
clock        slow corner         fast corner
===========  ==================  ==================
``acq_clk``  2.56 to 3.46 ns     1.11 to 1.47 ns
``pclk``     1.40 to 1.92 ns     0.61 to 0.82 ns
===========  ==================  ==================

The chip must balance the block's clock pins against the registers that talk to the block, which are the front ends, the demodulator, the APB master and the BIST controller.

In park the block closes its own root gates, so the chip need not stop ``acq_clk`` to save power. The idle figures (see Power) are taken with both clocks running at the pins.

Resets
------

``acq_rst_n`` and ``presetn`` are active low. Each is asserted asynchronously and released through a two-flop synchronizer in its own clock domain, so the chip may release them at any time and in either order. Every ``acq_clk`` unit leaves reset at the second ``acq_clk`` edge after ``acq_rst_n`` rises.

A reset of one domain alone is safe (hopeite-acq specification, Configuration and resets). ``presetn`` alone clears the APB registers and the handshakes, and the engine keeps running on its configuration copy. ``acq_rst_n`` alone clears the engine and leaves it parked, and the APB registers keep their values. While the engine is in reset and until its release has reached ``pclk``, both ``ready`` outputs are 0 and ``COMMIT`` writes and engine register reads are refused with ``apb_pslverr``. They are also refused after ``presetn`` until the engine has answered it. Each domain waits for the other's answer after its own reset, so both clocks must run, while a domain held in reset answers at once. A reset pulse of any width reaches the other domain.

A typical power-up sequence is:

1. Start both clocks with both resets asserted.
2. Release ``presetn`` and ``acq_rst_n``.
3. Poll ``COMMIT_STATUS`` until ``engine_reset`` reads 0.
4. Write the configuration registers with ``CTRL.park`` at 0, then ``COMMIT`` with its load bit, which starts the engine.

In ``scan_mode`` both resets come straight from the pins, bypassing the synchronizers, so the tester controls them directly.

Modes
-----

Three modes are set by static levels on three pins. The functional constraints hold all three at 0 by case analysis, and the BIST constraints hold ``scan_en`` and ``scan_mode`` at 0. The shift constraints hold none, so shift, capture and the paths from ``scan_en`` and ``scan_mode`` are timed at 25 MHz. The BIST constraints leave ``bist_en`` free, so its path into the first stage is timed at ``acq_clk``. In shift the chip should hold ``bist_en`` at 0.

========  ===========  =============  ===========  =============================================================
mode      ``scan_en``  ``scan_mode``  ``bist_en``  what runs
========  ===========  =============  ===========  =============================================================
func      0            0              0            normal operation on both clocks
shift     1            1              0            scan shift, both clocks at 25 MHz, root gates forced open
bist      0            0              1            SRAM test through the macros' BIST ports at ``acq_clk``
========  ===========  =============  ===========  =============================================================

In a normal chip these three pins are driven from the chip's test controller and held at 0. Scan capture (``scan_en`` at 0 with ``scan_mode`` at 1) has no constraint file of its own and is timed with shift.

Port budgets
------------

The block's budgets are external delays in ``constraints/ports.sdc``, measured from the mean clock arrival at the block's registers (the written SDC names the register nearest that mean as the reference pin). For example, a sample input with 2.6 ns of input delay must be stable 2.6 ns after the ``acq_clk`` edge at that register, so the front end and the route to the pin have 2.6 ns, and the block keeps the rest of the period.

===============================  ==========  ===================  ===================  =====================================
ports                            clock       input delay (max)    output delay (max)   notes
===============================  ==========  ===================  ===================  =====================================
``sat_*``, ``ter_*`` (west)      acq_clk     2.6 ns               2.6 ns               front ends adjacent
``ho_*``, ``trk_*`` (east)       acq_clk                          3.6 ns               demodulator a long route away
``bist_*`` (south)               acq_clk     2.9 ns               2.9 ns
``apb_*`` (north)                pclk        9.0 ns               9.0 ns
``scan_in``, ``scan_out`` 0-7    acq_clk     2.92 ns (40%)        2.92 ns (40%)        40% of the chain clock's period
``scan_in``, ``scan_out`` 8      pclk        8.0 ns (40%)         8.0 ns (40%)         in shift both are 16 ns of 40 ns
``scan_en``, ``scan_mode``       acq_clk     2.92 ns (40%)
===============================  ==========  ===================  ===================  =====================================

Every minimum delay is 0 ns. The constraints drive every input from ``sg13g2_buf_4`` and load every output with 10 fF, and the sign-off configuration (``signoff/hopeite_acq.toml``, its port entries) uses the same driver and load. The sign-off configuration gives the scan ports 2.9 ns in and out in every mode, and in shift mode it times the functional ports at 2.6 ns in and out. Every output is driven straight from a flop, and every input is registered near its pin.

The two resets are not timed against a clock. Inside the block their assertion reaches every register within one ``acq_clk`` period less its setup uncertainty (7.07 ns) from the pin.

Scan and BIST
-------------

There are nine scan chains of muxed-D flops, stitched by placement. In run r31 they are:

==========  ==========  ========================
chains      clock       length (flops)
==========  ==========  ========================
0 to 7      acq_clk     1,126 or 1,127 each
8           pclk        845
==========  ==========  ========================

``scan_en`` switches every scan flop to its scan input and opens every clock gate. ``scan_mode`` forces the root gates on, takes the resets from the pins and holds every SRAM enable low, so shift never operates a bank. The SRAMs are tested only through the BIST bus. Every ``scan_out`` comes from a flop with a reset, so it is known after reset.

The BIST bus is for the chip's memory test controller, clocked by ``acq_clk``. The controller raises ``bist_en`` and holds it for the whole test. Accesses sampled at the port two edges after ``bist_en`` is first sampled high, and later, are performed. Read data of the bank selected by ``bist_rsel`` appears on ``bist_dout`` four edges after the read is sampled and is held until the next read (hopeite-acq interface, SRAM BIST bus).

Views
-----

``make views`` builds every view from the final routed database (``6_final.odb`` and ``6_final.gds`` of the results folder) into ``build/hopeite_acq/views``. ``make check-views`` reads each view back, and ``make check-views-selftest`` shows that this check fails on damaged copies. The views are never committed.

=============================  ======================================================================  ==========================================
file                           contents                                                                corner
=============================  ======================================================================  ==========================================
``hopeite_acq.gds``            routed and filled layout, the flow's GDS without its TopMetal2 fill     all
``hopeite_acq.lef``            abstract: outline, pins as placed, supply pins on TopMetal1,            all
                               obstructions on Metal1 to Metal5 and TopMetal1
``hopeite_acq.v``              netlist without supplies, fill and antenna diodes                       all
``hopeite_acq.supply.v``       netlist with ``VDD`` and ``VSS`` on every cell, antenna diodes kept     all
``hopeite_acq.slow.lib``       timing model, functional mode                                           1.08 V, 125 C (slow)
``hopeite_acq.fast.lib``       timing model, functional mode                                           1.32 V, -40 C (fast, SRAM at -55 C)
``hopeite_acq.typ.spef``       parasitics, nominal extraction                                          typical, for power
``hopeite_acq.slow.spef``      parasitics, capacitance scaled by 1.12                                  slow
``hopeite_acq.fast.spef``      parasitics, capacitance scaled by 0.88                                  fast
``hopeite_acq.func.sdc``       flat constraints of the functional mode                                 all
``hopeite_acq.shift.sdc``      flat constraints of scan shift                                          all
``hopeite_acq.bist.sdc``       flat constraints of SRAM BIST                                           all
``hopeite_acq.pins.txt``       pin shapes as placed, read by the LEF check and the pin table           all
``power.txt``                  power table (``make power-figures``)                                    typical, slow, fast
=============================  ======================================================================  ==========================================

How each view is made:

GDS
  A copy of the flow's GDS in which the TopMetal2 fill (GDS layer 134, datatype 22) is removed, because TopMetal2 belongs to the chip. The copy fails if any other shape is on TopMetal2 or TopVia2.

LEF
  OpenROAD's ``write_abstract_lef -bloat_occupied_layers``, which gives one obstruction over the whole outline on every layer that the block uses.

Parasitics
  OpenRCX with the kit's extraction rules, one extraction for each corner. The rules are nominal only, so each corner scales the extracted ground and coupling capacitance once by the factor that sign-off applies (1.12 slow, 0.88 fast). Resistance stays nominal. The read-back check compares each file's total capacitance with the nominal extraction.

Timing models
  OpenSTA's ``write_timing_model`` on the routed database with that corner's parasitics and propagated clocks. Each corner is written in a session that loads only that corner's libraries, because with two corners loaded the fast model takes the slow delays. The constraints are the functional SDC without ``set_driving_cell``, since the model would otherwise add the driver's delay to every input arc and the chip's own driver takes its place. In the functional mode ``scan_en``, ``scan_mode`` and ``bist_en`` are constants, so these three pins have no arcs. ``VDD`` and ``VSS`` appear as plain pins without arcs.

Constraints
  Each mode's SDC read on the routed database with propagated clocks at the slow and fast corners, and written back with ``write_sdc``. The result is flat and numeric and sources nothing. The port budgets keep their ``-reference_pin``, a register clock pin inside the block, so they read only with the netlist. With the timing models the chip applies its own budgets at the block's pins.

On run r31 the read-back check (``make check-views``) gave ``CHECK_VIEWS PASS``:

.. list-table::
   :header-rows: 1

   * - view
     - read back
   * - LEF
     - 466 pins (464 signal, ``VDD`` and ``VSS``), pins equal to the database's in name, layer and position, 320 on Metal2 and 144 on Metal3, obstructions on Metal1 to Metal5 and TopMetal1, none on TopMetal2
   * - netlist
     - 95,091 cells, 95,169 nets, 464 ports, 8 SRAMs
   * - netlist with supplies
     - 95,680 cells, each with ``VDD`` and ``VSS``, 466 ports
   * - timing models
     - 466 pins and 702 arcs at each corner, no arc on ``bist_en``, ``scan_en`` and ``scan_mode``
   * - parasitics
     - 95,169 nets, 1,179.4 pF nominal, 1.12 and 0.88 of it at slow and fast
   * - constraints
     - two clocks in each mode, 7.2917 and 20 ns in func and bist, 40 ns in shift

Power
-----

Full load is replay search of a frozen snapshot of one stream with tracking of both live streams, and idle is park with both clocks running and APB alive (hopeite-acq specification, Park and the clocks). ``make power-figures`` runs the testbench's sustained workload on the final netlist, dumps its load and idle windows, and analyses each window in OpenSTA with the corner's libraries and parasitics. On run r31's database the two windows are 52,761.0 to 70,258.4 ns and 91,161.0 to 117,517.9 ns of the workload run, and the figures in mW are:

=======  =======  ========  ===============  ===========  ========
window   corner   total     standard cells   clock tree   SRAMs
=======  =======  ========  ===============  ===========  ========
load     typical  85.482    84.986           27.383       0.495
idle     typical  2.264     2.262            1.792        0.002
load     slow     71.413    70.836           22.362       0.577
idle     slow     1.922     1.912            1.466        0.011
load     fast     103.475   102.779          33.061       0.695
idle     fast     2.757     2.754            2.177        0.004
=======  =======  ========  ===============  ===========  ========

Standard cells are everything but the SRAMs. The clock tree is the part of the standard cells whose outputs drive a clock network (tree buffers and inverters, root gates and the fine-grained gates), as OpenSTA's power report groups it, so it is counted in idle as the specification requires. Idle standard-cell power is 2.66% of full load at the typical corner (2.70% at slow, 2.68% at fast), against the specification's limit of 15%. Most of the idle power is in the clock tree (1.792 of 2.262 mW at typical), whose free-running part feeds the root gates and the registers that stay on in park.

The SRAM figures rest on the macros' Liberty power data and are estimates. The slow corner's lower supply (1.08 V) makes its dynamic power lower than at typical.

Open items
----------

These are the items that remain open for the hand-off of run r31:

- Run r31 has not been released. Its views are built by ``make views`` from its routed database and are not committed, and a rebuild of the same commit does not always repeat the layout (README, Closed and open), so the views must be taken from r31's own database or from a rebuild that is signed off again.
- Pin positions come from the flow's pin placement and are not frozen with the outline. Between r21 and r31 ``pclk``, ``presetn`` and ``acq_rst_n`` changed places on the north edge, so the chip must take the pins from the LEF of the run that is handed off.
- The flow fills TopMetal2, which belongs to the chip. The view of the GDS removes that fill, so it differs from the GDS that sign-off's DRC and LVS judge on TopMetal2 only. DRC and LVS have not been run on the view itself. The flow should stop filling TopMetal2.
- The timing models cover the functional mode only. The chip's scan and BIST timing must be run on the netlist with the shift and bist constraints.
- The timing models give ``VDD`` and ``VSS`` as plain pins, not ``pg_pin`` groups, and carry no power data.
- The IR-drop share above comes from the flow's analysis with the flow's own power estimate, not with the measured activity. The sign-off's IR item reads far less (0.078% on ``VDD``), with ideal supplies at every TopMetal1 pin.
- The power figures come from a zero-delay simulation of the netlist, so glitch power is not counted.
- The flat SDC names a register clock pin inside the block as the reference of every port budget. That register changes with every layout, so the SDC must be written again from the database that is handed off.
