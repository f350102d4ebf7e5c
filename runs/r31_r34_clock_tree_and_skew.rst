Runs r31 to r34: port skew, merged gated leaves and useful skew at S2
=====================================================================

Runs r31 to r34 start at the clock tree from run r30's placement. The synthesis and placement inputs did not
change after f986c38 (run r30's commit), so each clone took a copy of r30's build folder and its stage keys read
equal up to the placement repair; every stage from the tree on ran afresh, at 8 threads. All three were started in
one session, beside each other or one after another in the same clone.

- **r31** (commit 72cb0f3, and the ECO of bc8b71e): the ungated register tree keeps three of the delay buffers that
  the tree builder puts at its root, instead of none.
- **r32** (commit 2215f5c, and the ECO of bc8b71e): as r31, and the gated trees' sibling leaves merged where they hold
  8 sinks or fewer together, with the tree builder's dummy loads left out.
- **r33** (commit 5fc1dc8): as r32, and the basis generator's S2 gate clocked two ``sg13g2_buf_8`` later and its S3
  gate one, after the tree and ahead of its repair. It was stopped in detailed routing to make room for r34.
- **r34** (commit 75905bd): as r33 with three buffers at the S2 gate and two at the S3 gate, the flow that the record
  run is to use.

Before them, the ECO changes were tried on run r30's routed block (its rounds 3 to 5, below).

Port skew on run r30's block
----------------------------

``scripts/clock_report.tcl`` on run r30's block after its second ECO round (the ECO's own extraction, slow corner)
read the port registers from 0.684 ns before the mean clock arrival (``u_datapath.sample_q_s1[1]``) to 0.414 ns
after it, with 395 of the 413 port registers more than 0.4 ns early, the earliest in S1: with all six of the register tree's
delay buffers skipped, port skew would fail. One kept buffer (2dfe4b2) would have left it about 0.55 ns, so 72cb0f3
keeps three.

ECO rounds 3 to 5 on run r30's block
------------------------------------

Each round ran ``flow/eco.tcl`` of main at the time on the previous round's block, as the flow's rounds do.

.. list-table::
   :header-rows: 1

   * - Round
     - ECO of
     - Setup after (ns)
     - Hold after (ns)
     - Slew and capacitance violations
   * - 3
     - 2dfe4b2 (delay cells ahead of hold endpoints that the hold repair leaves)
     - +0.189
     - +0.049
     - 1
   * - 4
     - 8186a90 (a strong buffer beside a hold delay cell that drives an SRAM input over its limit)
     - +0.207
     - +0.049
     - 2
   * - 5
     - bc8b71e (SRAM inputs within 90% of the view's 0.5952 ns limit)
     - +0.235
     - +0.049
     - 0, targets met

Round 3 put ``sg13g2_dlygate4sd1_1`` ahead of ``g_tap[2].operand_q_s4[1]`` (-0.002 ns, setup slack 5.65 ns) and two
other endpoints, and the hold miss that rounds 1 and 2 left was gone. Its one remaining violation was
``u_mem3/A_BIST_ADDR[4]``, driven by a hold delay cell that the slew step had tried to upsize to
``sg13g2_dlygate4sd3_8``, which the library lacks; round 4 put a ``sg13g2_buf_8`` beside it and mended it, and its
rerouting left ``u_mem3/A_DIN[17]`` and ``A_DIN[49]`` at 0.60 ns against 0.5952 ns. Round 5 found 13 SRAM inputs within
10% of the limit, upsized or buffered their drivers, and ended with none over.

After the tree
--------------

The clock-tree power is the estimate of ``make placed-power`` on each run's database after the tree and its repair
(``runs/r31_cts_power_breakdown.txt``, ``runs/r32_cts_power_breakdown.txt``). With placement parasitics the tree's
switching reads low: 3.88 mW at this stage of run r30 against 7.99 mW on run r29's routed block.

.. list-table::
   :header-rows: 1

   * - Figure
     - r31
     - r32
     - r33
   * - clock tree cells
     - 1,602 (969 ``buf_2``, 49 ``buf_4``, 400 ``buf_8``, 184 inverters)
     - 1,220 (938 ``buf_2``, 43 ``buf_4``, 239 ``buf_8``, no inverters)
     - not measured
   * - merged leaf pairs
     - none
     - 156
     - 156
   * - clock tree power, estimate (mW)
     - 10.427 (internal 6.543, switching 3.884)
     - 8.371 (internal 4.931, switching 3.439)
     - not measured
   * - worst setup after the tree's repair (ns)
     - -0.087
     - -0.085
     - +0.107
   * - worst setup at the end of the repair at global routing (ns)
     - -0.758
     - -0.779
     - -0.589

Merging removed 156 leaves and made their 156 parents ``sg13g2_buf_2``, and leaving out the dummy loads removed 184
inverters; the tree has 382 cells and 161 ``sg13g2_buf_8`` fewer, and its estimate is 2.06 mW lower, 1.61 mW of it
internal. Every run's worst path after the tree and at global routing ended in S2
(``u_basis.m2_code_s2``). Global routing ended with no overflow in all three runs.

Run r32, routed
---------------

Detailed routing of r31 and r32 ended with no violations; the flow's report read -0.07 ns (r31) and -0.08 ns (r32),
worst at ``u_basis.m2_s2[24]`` from ``square_code_q_s1[0]``. On r32's routed block, with the ECO's extraction at the
slow corner, the port registers read from 0.454 ns before the mean arrival to 0.234 ns after it (r31: 0.443 and
0.322), and the worst setup slack by capturing stage was:

.. list-table::
   :header-rows: 1

   * - Stage
     - r32 routed (ns)
     - r32 after ECO round 1 with skew buffers 2 and 1 (ns)
   * - S1
     - +1.452
     - +1.391
   * - S2
     - -0.186
     - +0.024
   * - S3
     - +0.264
     - +0.150
   * - S4
     - +0.805
     - +0.693
   * - S5
     - +0.258
     - +0.258
   * - S6
     - +0.379
     - +0.379
   * - S7
     - +0.433
     - +0.429
   * - S8
     - +0.493
     - +0.491
   * - S9
     - +0.362
     - +0.364
   * - S10 (forward and update terms)
     - +0.519
     - +0.517

S2 captures from the S1 port registers on the register tree, and these cannot be clocked earlier without failing
port skew, while S3 and S4 had slack to give; hence the skew buffers at the S2 and S3 gates (5fc1dc8). The slack of
the clock-gate tree below the ``clk_s2`` gate read -0.186 ns as a capture and +0.264 ns as a launch; below
``clk_s3``, +0.264 ns and +0.805 ns.

The ECO
-------

r31's first round read -0.194 ns before and -0.226 ns after, with 4 slew and capacitance violations, and r31 was
stopped. r32's first round without skew buffers read -0.223 ns before and -0.162 ns after, and was stopped in its
second round. r32's ECO was then run again from its routed block with ``flow/eco.tcl`` and ``flow/useful_skew.tcl``
of main copied into the clone and the gate list given in the environment, since r32's own commit predates them:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup margin
     - Skew buffers (S2 gate, S3 gate)
     - Setup after (ns)
     - Hold after (ns)
     - Slew and capacitance violations
   * - 1
     - 0.15
     - 2, 1 (placed in the round)
     - +0.024
     - +0.057
     - 3
   * - 2
     - 0.20
     - 3, 2 (one more each, placed in the round; commit c7ea633)
     - +0.125
     - +0.048
     - 0, targets met
   * - 3
     - 0.25
     - 3, 2 (present)
     - +0.139
     - +0.045
     - 0, and no net open in the extraction (the open-net step of 6388879 rerouted ``spare_g056_low_3``)

The second and third rounds were run outside the make loop, each from the previous round's block with the flow's own
command line, and the third round's block was copied to the ECO variant's final database as the flow's loop does;
``make signoff`` then ran the final report, GDS, views and sign-off from it. The third round followed a first
sign-off attempt on the second round's block, which stopped at the open net (below).

Run r32, sign-off
-----------------

``make signoff SIGNOFF_JOBS=8`` in r32's clone then read:

``SIGNOFF FAIL veq (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, levels, faults``

``rebuilt`` and ``record`` fail because the committed views and ``runs/signoff.csv`` are still release 1.2's
(137.5 MHz: 1,684 entries of the slow timing model differ, and the record holds a period of 7.2727 ns and 66.59 mW).
Every other check passed, ``goals`` (period, setup, hold, power) and ``clocks`` (port skew 0.460 ns against 0.5 ns)
among them, and so did every own check: the stage table, reset, scan (8 chains), register fanout (0 datapath
registers over 16), outline, ``lef-compare``, power sources and ``power-breakdown``. The first attempt of this
sign-off, on the block after the second ECO round, stopped in ``make views``, whose parasitics step failed on
``spare_g056_low_3`` (below); the third round mended it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup, functional (ns)
     - +0.139
     - +1.578
     - +2.289
   * - Setup, shift (ns)
     - +0.571
     - +3.049
     - +4.434
   * - Hold, functional (ns)
     - +0.173
     - +0.092
     - +0.045
   * - Hold, shift (ns)
     - +0.173
     - +0.092
     - +0.045
   * - ``clk`` mean arrival (ns)
     - 2.028
     - 1.248
     - 0.807

- **Power on the workload:** 72.466 mW (sign-off: clock 12.74, flip-flops 43.32, combinational 16.40, SRAMs 0.009).
  By budget class (``runs/r32_power_breakdown.txt``): clock tree 12.294 mW against 13.600, clock gates 0.433 against
  0.5, flip-flops 43.305 against 44.0, hold cells 0.321 against 0.5, other logic 16.074 against 17.0, SRAMs 0.009
  against 0.1; the block 72.436 mW against 76.4. Run r29 drew 74.56 mW, with its clock tree at 14.721 mW.
- **Clock:** skew 0.883 ns (sign-off), clock-pin slew 132.4 ps at the typical corner, port skew 0.460 ns. The tree has
  1,225 buffers (934 ``sg13g2_buf_2``, 47 ``sg13g2_buf_4``, 244 ``sg13g2_buf_8``) and no inverters; 1,352 hold cells
  of ``sg13g2_dlygate4sd3_1``.
- **Stage table** (``runs/r32_stage_slack.txt``): worst stage S2 at +0.139 ns, then S3 +0.211 and S5 +0.258; spread
  0.845 ns, from S10 forward (+0.984) to S2.
- **Size:** 41,197 logic cells (r30's synthesis), 824,153 um2 of cells, 56,060 placed cells; static drop 0.139%.
- **Register fanout** (``runs/r32_register_fanout.txt``): no datapath register over 16 loads, so the fix of f986c38 is
  shown on a routed block.
- **LEF comparison** (``runs/r32_lef_compare.txt``): no difference from release 1.2's abstract.

The open net
------------

The routed blocks of r30, r31 and r32 all extract ``spare_g056_low_3`` (the tie-low net of spare group 56) with its
tie cell apart from its eight loads: in the RC network, the node at the tie cell's via has no resistor to the rest,
although the router reported no violation. Sign-off's parasitics check, which ``make views`` runs first, read it as
one net of 53,865 with partial parasitics. Since 6388879 every ECO round routes again each net whose extraction
leaves a load unreached from its driver (the timer's ``report_parasitic_annotation``), and a round counts such
nets against its targets; r32's third round found this one, rerouted it, and ended with none.

Run r34
-------

Run r34 is the flow of 75905bd from the tree on: merged leaves, three register-tree delay buffers, and the S2 and S3
gates clocked three and two buffers later by the flow itself. Its worst setup slack read +0.181 ns after the tree's
repair and -0.509 ns at the end of the repair at global routing (r33, with two and one: +0.107 and -0.589 ns; r32,
with none: -0.085 and -0.779 ns). Detailed routing ended with no violations, and the flow's report of the routed
block read +0.23 ns (r32: -0.08 ns). The ECO's own extraction read -0.018 ns before its first round, and the
first round ended at +0.141 ns setup and +0.051 ns hold with 3 slew and capacitance violations, so a second round
followed. Its commit predates the open-net step of 6388879. The run was stopped in its second ECO round at the
session's end, before sign-off.

``runs/r32_units.png`` is r32's block after the ECO, coloured by unit (``scripts/unit_picture.py``).
