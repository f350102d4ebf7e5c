Oloron-VEQ integration
======================

``veq`` is a hardened, flat block of 1848.00 x 924.00 um with four SRAMs, two clock trees and its own supply straps.
The modem places two instances, one per polarization. Nothing inside an instance is shared with the other, so each
one is placed, connected and timed on its own. Symbols enter on the west edge from carrier recovery and leave on the
east edge to the LDPC demapper. The register port, scan and the SRAM BIST port are on the north edge. What the ports
do is given in the Oloron-VEQ interface, and the behaviour behind them in the Oloron-VEQ specification.

.. figure:: images/units.png
   :width: 100%

   Units of the block of run r35 (release 1.3's record run) after the ECO, drawn by ``scripts/unit_picture.py``. Registers are coloured by the unit
   that owns them, and each logic cell by the unit of the nearest register that it feeds. The four SRAMs are outlined.

Every figure that comes from a layout is collected in `Measured figures`_, with the run it was measured on.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 1848.00 x 924.00 um (1,707,552 um2), origin at the south-west corner
   * - Rows
     - ``CoreSite``, 0.48 x 3.78 um, running east-west, from 10.08 um inside the west and east edges
   * - SRAMs
     - ``u_bank.u_mem0`` and ``u_mem1`` in the south corners (``FS``), ``u_mem2`` and ``u_mem3`` in the north
       corners (``N``), each 784.48 x 64.36 um with every pin on the edge that faces the middle of the block
   * - Pins
     - on the west, east and north edges, none on the south edge

Place each instance as ``N`` or ``FS`` (mirrored north to south). Both keep the input edge west and the output edge
east, and a mirrored block carries its SRAMs with it, so their pins still face the logic and the BIST data pins stay
over them. ``FS`` moves the register port, scan and BIST pins to the south edge and reverses the south-to-north order
of the west and east pins, so use it only where the neighbouring blocks' pin orders are reversed as well. ``FN`` and
``S`` swap the input and output edges, which does not suit the modem's west-to-east data flow. Do not rotate the
block by 90 degrees. The standard cells allow no rotation (``SYMMETRY X Y`` in the kit's cell LEF), the west and east
pins would lie on Metal3 across its preferred direction, and the TopMetal1 straps would run parallel to your
TopMetal2 straps and meet none of them.

Pins
----

Pins are 0.2 um wide and 0.8 um deep, on the block edge. The west and east orders are the neighbours' own, listed
south to north in ``pins/west.order`` and ``pins/east.order``, which are handed over with the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span
     - Order
   * - west
     - Metal3
     - 29: ``in_*``, ``clk``, ``rst_n``
     - y 344.40 to 579.60 um, 8.4 um pitch
     - ``pins/west.order``, south to north, ``clk`` at y 462.00 um
   * - east
     - Metal3
     - 40: ``out_*``
     - y 298.20 to 625.80 um, 8.4 um pitch
     - ``pins/east.order``, south to north
   * - north, centre gap
     - Metal2
     - 108: register port, ``cfg_clk``, ``cfg_rst_n``, scan, BIST control
     - x 805.92 to 1042.08 um
     - west to east: ``scan_in``, ``scan_en``, ``test_mode``, ``reg_rdata``, ``reg_ack``, ``reg_req``,
       ``reg_write``, ``reg_addr``, ``cfg_clk``, ``cfg_rst_n``, ``reg_wdata``, ``bist_en``, ``bist_men``,
       ``bist_wen``, ``bist_ren``, ``bist_addr``, ``scan_out``, buses lowest bit first
   * - north, over the SRAMs
     - Metal2
     - 192: ``bist_din``, ``bist_bm``, ``bist_dout``
     - bits 0 to 31 from x 4.80 um over ``u_mem2``, bits 32 to 63 to x 1843.20 um over ``u_mem3``
     - west to east, ``bist_din[k]``, ``bist_bm[k]``, ``bist_dout[k]`` for each bit ``k`` in turn
   * - over the block
     - TopMetal1
     - ``VDD``, ``VSS``
     - across the whole block
     - see `Supplies and the top-level grid`_

Every port that switches has one buffer beside its pin inside the block. The ``bist_dout`` buffers stand in the centre
gap and drive their wires along the channel over the north SRAMs.

Layers, halo and keep-outs
--------------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - In the block
     - Over the block, for you
   * - Metal1
     - cell pins and supply rails
     - nothing
   * - Metal2 to Metal5
     - signal and clock routing, and Metal5 straps of the SRAM supply grids
     - nothing
   * - TopMetal1
     - supply straps, which are the block's supply pins
     - nothing
   * - TopMetal2
     - none (checked on the final GDS)
     - your supply straps across the block, and any other wiring that keeps the kit's TopMetal2 rules

The block keeps its own cells and SRAMs at least 10 um inside its edge. Keep a placement halo of at least 10 um
around it, so that every pin can be reached on its own layer. The 300 north pins leave on Metal2, 108 of them from a
strip of 236 um over the centre gap, so give that edge your widest routing channel. The GDS holds no metal fill:
fill and the density rules are judged on the chip.

Supplies and the top-level grid
-------------------------------

``VDD`` and ``VSS`` are each 24 TopMetal1 straps, 2.2 um wide, running north to south from y 11.12 um to
y 911.20 um. ``VDD`` straps are centred at x = 61.48 + 75.6 k um and ``VSS`` straps at x = 23.68 + 75.6 k um, for
k = 0 to 23. The SRAM array supply is joined to ``VDD`` inside the block.

The block assumes that you run TopMetal2 straps east to west across it and drop TopVia2 cuts at every crossing with a
strap of the same net.

.. list-table:: Assumed TopMetal2 straps over the block
   :header-rows: 1

   * - Item
     - Value
   * - Width
     - 10.0 um
   * - Pitch of each net
     - 100.0 um
   * - Centre lines
     - ``VDD`` at y = 50 + 100 k um, ``VSS`` at y = 100 + 100 k um, k = 0 to 8
   * - Space between neighbouring straps
     - 40.0 um
   * - Feed points
     - 216 crossings for each net

The kit asks for 5.00 um between TopMetal2 lines when at least one is wider than 5.0 um and they run side by side for
more than 50.0 um (rule TM2.bR, IHP SG13G2 Open Source Layout Rules, Rev. 0.4, section 5.25 TopMetal2). Your straps
cross the whole block, so the rule applies to every pair of them, rings and pad connections included. The assumed
straps keep 40 um. A 2.2 um TopMetal1 strap takes one column of TopVia2 cuts (0.90 um square with 0.50 um of
enclosure, section 5.24 TopVia2).

Sign-off's static drop check feeds each net at these crossings (``[power] sources`` in the sign-off configuration,
written by ``scripts/power_sources.py`` from the routed DEF). The drop inside the block and the share of the 3% limit
that it leaves to you are in `Measured figures`_. The limit is shared, so your own drop from the pads to the
crossings must stay within that share. Fed over the whole length of every strap, the block's drop is almost the same,
so nearly all of it lies in the block's rails and stacked vias. If you draw your straps at another pitch, width or
offset, run the script with your values (``--pitch``, ``--width``, ``--offset VDD=Y``) to get the new feed points,
put them in the configuration and run the ``ir`` check again.

Clocks
------

``clk`` (150 MHz from release 1.3, 137.5 MHz before) and ``cfg_clk`` (50 MHz) are asynchronous to each other. Each drives a tree of its own inside the
block, and the SRAM clock pins hang on the ``clk`` register tree. Treat each clock pin as a sink whose tree goes on
inside the block for the mean insertion delay in `Measured figures`_. The port budgets below count from that mean
arrival at the block's registers, not from the clock pin, so balance your tree to it: a register of yours that is
clocked at the block's mean arrival sees exactly the budgets below. A clock of yours that arrives earlier gives
inputs more time and outputs less, and hold the reverse. The registers on the block's port paths are clocked within
the port register offset of the mean.

Port budgets
------------

The budgets are the constraints of the functional mode (``constraints/veq.sdc``). An input budget is the time that
your side may take from the clock edge at the block's registers to the block's pin. An output budget is the time that
your side may take from the block's pin to your capturing register, its setup included. The minimum of zero means
that the block needs no hold margin from you, and gives you none. Clock uncertainty (0.22 ns setup and 0.05 ns hold
on ``clk``, 0.6 ns and 0.05 ns on ``cfg_clk``) and 5% on-chip variation are inside the block's share.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (min, max)
     - Output (min, max)
   * - ``in_valid``, ``in_frame_start``, ``in_i``, ``in_q``, ``in_switch``, ``in_profile``
     - ``clk``
     - 0.0, 2.9 ns
     -
   * - ``out_*``
     - ``clk``
     -
     - 0.0, 2.9 ns
   * - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_din``, ``bist_bm``
     - ``clk``
     - 0.0, 2.9 ns
     -
   * - ``bist_dout``
     - ``clk``
     -
     - 0.0, 2.9 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - 0.0, 10.0 ns
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     -
     - 0.0, 10.0 ns
   * - ``rst_n``, ``cfg_rst_n``
     - ``clk``, ``cfg_clk``
     - at most 2.9 ns, and at most one ``clk`` period from the pin to the synchronizers, with no hold check
     -

Hold ``scan_en`` and ``test_mode`` low in functional operation. In scan shift every port, the scan ports included, has
10.0 ns in and out (minimum 0.0 ns) against clocks of 40 ns, with chain 0 on ``cfg_clk`` and chains 1 to 7 on ``clk``.
The block was timed with every input driven by an ``sg13g2_buf_4`` and every output loaded with 20 fF. Drive each
input at least as strongly and keep each output load within 20 fF, or time the ports again with your own drivers and
loads.

Resets
------

Both resets are active low, asserted asynchronously and released through two-flop synchronizers, so you may release
them at any time. Keep both clocks running while a reset is low, because the bank controller and the core half of the
register handshake take their reset synchronously.

1. Hold ``rst_n`` low for at least 4 ``clk`` cycles and ``cfg_rst_n`` low for at least 4 ``cfg_clk`` cycles (80 ns),
   the lengths in the Oloron-VEQ specification (Resets). The two may overlap.
2. Release them in either order. A register request may rise in the first ``cfg_clk`` cycle after ``cfg_rst_n`` is
   released. It is acknowledged once both resets have left their synchronizers.
3. The block comes out of reset in bypass: every valid symbol is passed to the outputs in the output format with the
   normal latency. The SRAM contents are kept through a reset.
4. Firmware loads the kernel banks through ``BANK_ADDR`` and ``BANK_DATA`` while bypass is set, then writes ``CTRL``
   with ``bypass`` clear, ``start_profile`` and ``adapt_en``. The block loads ``start_profile``, or the profile of a
   flag that the link sent in bypass and that still waits for its frame start, at a frame start at least 16 valid
   symbols later, and equalization starts with that frame.

Either reset may be asserted alone at any time. What each one clears is listed in the Oloron-VEQ specification
(Resets). In test mode the synchronizers are bypassed, and the tester drives both resets straight to the registers.

Scan
----

Every flip-flop is a scan flip-flop on one of eight chains. No chain inverts, and no chain crosses between clocks.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
   * - 0
     - ``cfg_clk``
     - 79
   * - 1, 2, 4, 6
     - ``clk``
     - 678 each
   * - 3, 5, 7
     - ``clk``
     - 679 each

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. To shift, set ``test_mode`` and ``scan_en`` high and run
both clocks at 25 MHz or less. Hold ``rst_n`` and ``cfg_rst_n`` high through the shift and move them only with the
clocks stopped, because test mode hands them straight to the registers. A full load takes 679 shift cycles, so the
first 600 bits shifted into chain 0 fall out of it. While ``scan_en`` is high the SRAM enables are forced low, so a
shift never writes the banks. The order of the flip-flops in each chain is written by the flow
(``scan_chains.txt`` in the base variant's reports) and traced again from the final netlist by ``make scan-check``.

Only shift is a timed test mode. Capture with ``scan_en`` low and ``test_mode`` high is not timed at block level,
so time it at the top before you use it.

BIST port
---------

The BIST port belongs to the chip's memory-test controller, which must run on ``clk``. Every ``bist_*`` input passes
through two registers before the SRAM pins, and ``bist_dout`` leaves from a register, so the port budgets above are
the whole timing of the port. A read issued in cycle ``t`` returns on ``bist_dout`` in cycle ``t + 5``, and a write
in cycle ``t`` is performed at the end of cycle ``t + 2``. ``bist_men``, ``bist_wen`` and ``bist_ren`` must stay low in
two cycles around each change of ``bist_en``. The Oloron-VEQ interface (BIST port timing) names them and gives the
rest.

Power
-----

The block's power is measured on the sustained workload of the block testbench: 20,000 1024-QAM symbols through a
channel model at one symbol per cycle, with adaptation on, ``clk`` at 150 MHz (6.65 ns in the testbench, see the
release note) and ``cfg_clk`` at 50 MHz. Activity
comes from a gate-level run of the final netlist without cell delays, so glitch power is left out. The SRAMs are read
and written only around profile switches, so their share is small. Two instances take twice the power in the table.

Release 1.2 and metal revision 1
--------------------------------

Release 1.2 adds 100 spare groups to the base layers and makes its first metal-only change on them, metal revision
1. The hand-off is metal revision 1. What you see change at the top level:

- ``ID`` reads 0x56455112 (0x56455102 before). Take the tap count from ``ID[3:0]`` and the metal revision from
  ``ID[7:4]``, as the Oloron-VEQ interface gives them.
- ``STATUS`` bit 13 is ``output_clipped`` (W1C), which read 0 before.
- Release 1.2's committed timing models were metal revision 1's (run r23). The change adds loads to the D inputs of the output
  registers and the Q outputs of some register-port registers, so some internal paths and the clock-to-output arcs of
  a few registers moved. The port arcs are within sign-off's ``rebuilt`` tolerance of the models that release 1.2 committed.

What stays as in release 1.1: the outline, the abstract (``veq.lef`` is unchanged), the pins and their shapes, the pin
orders, the supply pins and straps, the feed points, the clock ports and the scan chains' ports. The spare flops sit
on the scan chains, so each core chain is 13 flops longer (677 or 678 flops, against 664 or 665 before), and the
spare cells draw about 1 mW.

Release 1.3, the 150 MHz grade
------------------------------

Release 1.3 runs ``clk`` at 150 MHz (6.6667 ns) with release 1.2's hand-off function, so it drops into the same slot
of the modem floorplan. What stays: the outline, the pins and their shapes and layers, the pin orders, the SRAM
places, the supply pins and straps, the feed points, ``ID`` (0x56455112) and the whole register map. What you will see
change is the timing and the power:

- The slow and fast Liberty models in ``views/`` are the grade's, written from run r35's block at 150 MHz; the
  abstract ``veq.lef`` is unchanged, and ``make lef-compare`` found no difference from release 1.2's outline, pins
  and pin layers.
- Power on the workload is 72.64 mW at 150 MHz against the grade's limit of 76.4 mW (66.64 mW for release 1.2's
  hand-off at 137.5 MHz). The energy per cycle is release 1.2's.
- The ``clk`` tree is new: the mean insertion delay is 2.017 ns at the slow corner and 0.801 ns at the fast corner
  (1.817 and 0.722 ns in release 1.2), and the port registers sit within 0.454 ns of that mean at the slow corner
  (0.168 ns in release 1.2), so balance your tree to the new mean and allow for the wider offset in your own budget
  checks. ``cfg_clk`` is as before within 0.02 ns.

The grade is signed off: its release run r36 read ``SIGNOFF PASS veq: 31 passed`` with the same figures as its record
run r35. The figures below are run r35's. r36's sign-off read the same power, drop and timing figures, and ``make
integration-figures`` on r36's build, after the run, gave the same clock reports.

Hand-off views
--------------

``make views`` builds every view from the final database of a run, after the post-route ECO, into ``views/`` under
the work folder. The abstract and the slow and fast timing models are also committed in ``views/`` of the repository,
and sign-off's ``rebuilt`` check holds each of them equal to the one just built (Liberty figures within 1%).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - Layout
     - ``veq.gds``
     - the flow's merge step, copied
   * - Abstract, supply pins on TopMetal1, Metal1 to Metal5 blocked wherever the block uses them
     - ``veq.lef`` (committed)
     - ``flow/views/abstract.tcl``
   * - Timing models at the slow, typical and fast corners
     - ``veq_slow_1p08V_125C.lib`` and ``veq_fast_1p32V_m40C.lib`` (committed), ``veq_typ_1p20V_25C.lib``
     - ``flow/views/timing_model.tcl``
   * - Netlist, without and with supply pins
     - ``veq.v``, ``veq.pg.v``
     - ``flow/views/abstract.tcl``
   * - Parasitics at each corner
     - ``veq_slow_1p08V_125C.spef``, ``veq_typ_1p20V_25C.spef``, ``veq_fast_1p32V_m40C.spef``
     - sign-off's extraction, copied
   * - Constraints of each mode as signed off
     - ``veq_func.sdc``, ``veq_shift.sdc``
     - sign-off's reading at the slow corner, copied
   * - Pin orders
     - ``pins/west.order``, ``pins/east.order``
     - copied from the repository

Each timing model is written in an OpenROAD session of its own with only its corner's cells, SRAM view and
parasitics loaded, since with several corners loaded the fast model takes the slow clock-to-output delays. The
models are written from the functional constraints without ``set_driving_cell``, because the writer would count the
block's assumed input driver into every arc; time your own drivers against the models. The scan enable is left free
so that the scan ports carry arcs, and ``test_mode`` has none.

``scripts/check_views.py`` then holds the views to each other: the same ports in the abstract, every model and the
netlist, the supply pins on TopMetal1 and the blocked layers in the abstract, an arc on every port against its clock
at every corner, and every fast arc faster than its slow twin. It fails on a view that breaks any of these.

Measured figures
----------------

Figures are from run r35, the record run of release 1.3 (commit be5c69d, one ``make signoff`` from an empty
``build/``), except the last row, which is from run r08. The drop comes from sign-off's ``ir`` check with the feed
points above. Clock figures take each register's arrival midway between its early and late arrival, so the 5%
derates cancel. Skew is the spread of those arrivals over every register of the clock, and the port register offset
is the largest distance from the mean of a register that launches to an output or captures from an input. Release
1.2's figures (run r23) and release 1.1's (run r21) were measured the same way and are in the guide of each
release's commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow, 1.08 V, 125 C
     - Fast, 1.32 V, -40 C
     - Typical, 1.20 V, 25 C
     - Source
   * - ``clk`` insertion delay, mean of 4,747 registers
     - 2.017 ns
     - 0.801 ns
     -
     - run r35
   * - ``clk`` insertion delay, least and most
     - 1.528, 2.417 ns
     - 0.611, 0.946 ns
     -
     - run r35
   * - ``clk`` skew
     - 0.889 ns
     - 0.335 ns
     -
     - run r35
   * - ``clk`` port register offset, 413 registers
     - 0.454 ns
     - 0.175 ns
     -
     - run r35
   * - ``clk`` at the four SRAM clock pins
     - 1.644 to 1.770 ns
     - 0.661 to 0.710 ns
     -
     - run r35
   * - ``cfg_clk`` insertion delay, mean of 79 registers
     - 0.385 ns
     - 0.155 ns
     -
     - run r35
   * - ``cfg_clk`` insertion delay, least and most
     - 0.363, 0.456 ns
     - 0.149, 0.179 ns
     -
     - run r35
   * - ``cfg_clk`` skew
     - 0.093 ns
     - 0.030 ns
     -
     - run r35
   * - ``cfg_clk`` port register offset, 78 registers
     - 0.070 ns
     - 0.024 ns
     -
     - run r35
   * - Power on the workload, one instance
     -
     -
     - 72.64 mW (60.5 mA)
     - run r35
   * - Power of the clock network, the flip-flops, the logic and the SRAMs
     -
     -
     - 12.76, 43.29, 16.58, 0.009 mW
     - run r35
   * - Leakage, within the power above
     -
     -
     - 0.011 mW
     - run r35
   * - Static drop on ``VDD``, fed at the 216 crossings
     -
     -
     - 0.130% (1.56 mV)
     - run r35
   * - Static drop on ``VSS``, fed at the 216 crossings
     -
     -
     - 0.106% (1.27 mV)
     - run r35
   * - Share of the 3% drop left to the top level, ``VDD`` and ``VSS``
     -
     -
     - 2.870% (34.44 mV), 2.894% (34.73 mV)
     - run r35
   * - Static drop fed over every TopMetal1 strap, ``VDD`` and ``VSS``
     -
     -
     - 0.125% (1.50 mV), 0.147% (1.76 mV)
     - run r08

To measure them again on a new run, run from the repository:

.. code-block:: text

   make integration-figures
   make power-sources-check
   make units-picture

``make integration-figures`` runs ``scripts/clock_report.tcl`` on the final database with sign-off's parasitics,
once at the slow and once at the fast corner, and writes ``clock/CORNER.txt`` under the work folder's reports. It then
prints the power and the drop of each rail from the sign-off report. ``make power-sources-check`` fails when the feed
points in the sign-off configuration no longer match the routed DEF. ``make units-picture`` draws the figure above.

Checked at block level
----------------------

The sign-off of run r35, the record run of release 1.3, ran every check that applies to a block: the testbench
on RTL and netlists, coverage and mutants, equivalence, clock-domain crossings, setup and hold in both modes at the
slow, typical and fast corners with extracted parasitics and 5% on-chip variation, port budgets and the clock skew at
port registers, slew, capacitance and fanout, placement, routing, antennas inside the block, the supply grid, static
drop, power, DRC, LVS and the committed views against a fresh build. Every check passed but the last, which read
release 1.2's timing models, still committed at that time; on the grade's models, committed from that build, it
passed. The project's own scripts passed the scan shift through every chain, the four-state reset simulation,
register fanout, the per-stage slack table, the outline, the absence of TopMetal2, the feed points, the abstract
against release 1.2's, and the power breakdown against sign-off's power, and ``make views`` held the views to each
other. CI holds the placed block to the floorplan targets. Release 1.2's sign-offs (run r23) ran the same checks on
its base and on metal revision 1.

Not checked at block level, so left to you:

- Timing across the boundary with your own clock tree, drivers and loads, and flat timing of the modem.
- Capture in test mode, and any ATPG pattern or fault coverage.
- Your TopMetal2 grid, its TopVia2 cuts and its drop from the pads to the crossings, and dynamic drop.
- Current density. Sign-off writes the current of every supply segment but does not judge it.
- Antennas on nets that cross the block edge. OpenROAD's abstract of a block carries no antenna data, so with such
  a LEF place an ``sg13g2_antennanp`` beside each block input and beside each of your gates that a block output
  drives.
- Metal fill and density, and DRC of the chip around the block.
- The inside of the SRAMs, which DRC and LVS read as the kit's black boxes.
