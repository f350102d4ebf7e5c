Run r35: the record run of release 1.3
======================================

Run r35 is the record run of release 1.3, the 150 MHz grade. A fresh clone of commit be5c69d was placed beside the
locked limits, ``build/`` was made a link to an empty cache folder, and one command built and judged the block:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8

It ran from synthesis to the GDS after the ECO, wrote the views, ran sign-off with ``--record`` (which wrote
``runs/signoff.csv``) and every own check. The run's views, record and pictures were then committed (c5a3065), and
sign-off with the release bars on the same build at that commit read ``SIGNOFF PASS veq: 31 passed`` (below).

Build time (review H4)
----------------------

The whole run took 2 h 34 min 16 s (``time`` of the make command: 16:25:35 to 18:59:51), with the flow at 8 threads
and sign-off at 8 jobs. For its first 1 h 50 min it ran beside the ECO and sign-off of run r34's block (below), also
at 8 threads, on the 15 cores of the machine. The times below are read from the flow's logs and the files' times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis and scan flops
     - 3 min
   * - Floorplan, macros, pins, taps and grid
     - 2 min
   * - Placement, spares, scan stitching and its setup repair
     - 15 min
   * - Clock tree, skew buffers and the tree's repair
     - 6 min
   * - Global routing with repair and antenna diodes
     - 16 min
   * - Detailed routing
     - 26 min
   * - Fill, final report and GDS of the routed block
     - 4 min
   * - ECO, two rounds, final report and GDS
     - 47 min
   * - Views (parasitics, abstract, three timing models, read-back)
     - 4 min
   * - Sign-off (DRC the longest, 29 min)
     - 29 min
   * - Own checks
     - 3 min

At release 1.2's pace the two runs of a release were estimated at about 5 h 38 min together; at 6.6667 ns one run
took 2 h 34 min, so the record run and the release run could each run in well under a session.

The flow
--------

The synthesis netlist (``1_2_yosys.v``) and the databases up to the placement repair were byte for byte those of run
r34 (commit 75905bd), whose stage keys they share; the routed block is therefore r34's. Placement started at 54.8%
utilization. The clock tree step placed three ``sg13g2_buf_8`` ahead of the basis generator's S2 gate and two ahead
of its S3 gate. Detailed routing ended with no violations.

The ECO took two rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup margin
     - Setup after (ns)
     - Hold after (ns)
     - Slew and capacitance violations
     - Open nets
   * - 1
     - 0.15
     - +0.141
     - +0.051
     - 3
     - 0
   * - 2
     - 0.20
     - +0.160
     - +0.050
     - 0, targets met
     - 0

The first round's slew violations were three BIST inputs of ``u_mem1`` (``A_BIST_DIN[40]`` at 0.87 ns,
``A_BIST_DIN[39]`` at 0.79 ns and ``A_BIST_MEN`` at 0.77 ns against 0.60 ns) that the round's own hold repair had
left behind delay cells; the second round's slew step took them.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL veq (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

``rebuilt`` failed only on the two timing models, since the committed ones were still release 1.2's (1,702 and 1,631
entries differ); the abstract passed, as the grade's LEF equals release 1.2's. ``record`` wrote 17 figures and
compared none, as ``--record`` does. Every own check passed: stage slack, reset, scan shift, register fanout,
outline, LEF comparison, feed points and the power breakdown. ``runs/r35_signoff.txt`` holds the check lines, the
goals and the clock items.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 base (r23)
     - Release 1.3 (r35)
   * - Period (ns)
     - 7.2727
     - 6.6667
   * - Worst setup, functional, slow / typical / fast (ns)
     - +0.179 / +1.853 / +2.699
     - +0.160 / +1.607 / +2.308
   * - Worst setup, shift, slow / typical / fast (ns)
     - +1.075 / +3.591 / +4.985
     - +0.602 / +3.064 / +4.442
   * - Worst hold, functional, slow / typical / fast (ns)
     - +0.186 / +0.116 / +0.054
     - +0.147 / +0.090 / +0.050
   * - Worst hold, shift, slow / typical / fast (ns)
     - +0.186 / +0.116 / +0.054
     - +0.169 / +0.090 / +0.050
   * - Power on the workload (mW)
     - 66.59 (72.64 scaled to 150 MHz)
     - 72.64
   * - ``clk`` insertion, mean at slow / fast (ns)
     - 1.817 / 0.722
     - 2.017 / 0.801
   * - ``clk`` skew at slow / fast (ns), ``make integration-figures``
     - 0.434 (sign-off) / 0.156
     - 0.889 / 0.335 (sign-off's ``clock_skew_ns`` 0.889)
   * - Port skew, ``clk``, slow (ns, limit 0.5)
     - not read
     - 0.454 (``u_datapath.sample_q_s1[1]``)
   * - Clock-pin slew, typical (ps, limit 150)
     - not read
     - 135.8
   * - Stage spread (ns)
     - 0.931
     - 0.873 (S10 forward +1.033, S2 +0.160)
   * - Logic cells, flip-flops
     - 38,173, 4,721
     - 41,197, 4,726
   * - Placed cells, cell area
     - 52,683, 794,370 um2
     - 56,154, 825,543 um2
   * - Hold cells
     - 1,240
     - 1,358
   * - Clock tree buffers (``buf_2``, ``buf_4``, ``buf_8``), dummy loads
     - 1,387 (944, 58, 385), 190
     - 1,225 (937, 44, 244), none
   * - Static drop, ``VDD`` / ``VSS``
     - 0.096% / 0.123%
     - 0.130% / 0.106%
   * - Wire length
     - 2.743 m
     - 2.806 m
   * - DRC, LVS, electrical
     - 0, clean, 0
     - 0, clean, 0

Release 1.2's power scaled to 150 MHz is 66.588 mW x 150 / 137.5 = 72.64 mW, which the grade's measured figure
equals to within 0.01 mW; its energy per cycle, 0.484 nJ, is that of release 1.2's base. By class
(``runs/r35_power_breakdown.txt``), against the 150 MHz budget of the specification:

.. list-table::
   :header-rows: 1

   * - Class
     - Measured (mW)
     - Budget (mW)
   * - Clock tree buffers
     - 12.318
     - 13.6
   * - Clock gates
     - 0.433
     - 0.5
   * - Flip-flops
     - 43.271
     - 44.0
   * - Hold cells
     - 0.317
     - 0.5
   * - Other logic
     - 16.261
     - 17.0
   * - SRAMs
     - 0.009
     - 0.1
   * - The block
     - 72.610 (sign-off 72.640)
     - 76.4

The stage table (``runs/r35_stage_slack.txt``) reads S2 as the worst stage at +0.160 ns, capturing
``u_basis.m2_code_s2[18]`` from ``square_code_q_s1[0]``, then S5 at +0.225 ns and S11 at +0.271 ns. The fanout list
(``runs/r35_register_fanout.txt``) has no datapath register over 16 loads. The LEF comparison
(``runs/r35_lef_compare.txt``) found no difference from release 1.2's abstract. The clock reports of both corners are
``runs/r35_clock_slow_1p08V_125C.txt`` and ``runs/r35_clock_fast_1p32V_m40C.txt``.

Run r34, sign-off
-----------------

Before the record run reached its ECO, run r34's routed block (commit 75905bd, stopped in its second ECO round last
time) was taken on in its clone at be5c69d: only the ECO's key changed (the open-net step of 6388879), so
``make signoff SIGNOFF_JOBS=8`` ran the ECO again from the routed block, then the views and sign-off, in 1 h 32 min.
Its two ECO rounds, its final database and its views (LEF and the three timing models) were byte for byte those
that run r35 then built, and its sign-off read ``SIGNOFF FAIL veq (not signed off): 29 passed; failed: rebuilt,
record`` with the same figures as r35's; ``record`` failed there because it compared with release 1.2's record
(period, power, cell counts, wire length and the workload's times).

Not checked
-----------

After the commit, sign-off ran once more on run r35's build, at c5a3065 and with the release bars
(``signoff run signoff/veq.toml -D work=build/veq -D routed=eco --release -j 8``). It read ``SIGNOFF PASS veq: 31
passed; not applicable: frozen, levels, faults``, with ``rebuilt`` 3 of 3 and ``record`` 19 of 19
(``runs/r35_release_bars.txt``). That run rebuilt nothing, so it is not the release run: one ``make release`` from a
fresh clone of the record's commit, with an empty ``build/``, in a session of its own, is still to come.
