Run r29: register tree above all of its padding
===============================================

Run r29 is ``make signoff SIGNOFF_JOBS=6`` in a fresh clone of 0c79fe6 with an empty ``build/``, started at 01:52.
Its only change against run r28 is that the ungated register tree takes its clock from above every delay buffer
that the tree builder put at its root (four in this run), where r28 skipped two. The choice rests on a fresh global
route of r28's tree: with all four skipped it read a total of -44.1 ns against -58.9 ns, with S2 off the list of
worst paths, and the worst fast-corner hold went from -0.19 to -0.39 ns before repair.

Synthesis and placement equal run r28's, stage for stage (same netlist, same flow up to the tree), which shows the
steps repeat at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - Step
     - r28 worst (ns)
     - r28 total (ns)
     - r29 worst (ns)
     - r29 total (ns)
   * - after the tree and its repair toward 0.5 ns
     - +0.155
     - 0
     - +0.286
     - 0
   * - start of the repair at global routing
     - -0.280
     - -28.5
     - -0.436
     - -74.9
   * - end of the repair at global routing
     - -0.280
     - -21.6
     - -0.249
     - -14.4

The post-tree repair inserted 561 hold cells (r28: 480). At the end of the repair at global routing 97 endpoints
fail (r28: 113), and the worst is tap 4's ``product_qi_s5`` (S5), which is not mapped for delay, where r28's was
S2. The start of that repair read worse than r28's, on tap 4's operand registers (S4).

Routing (resumed)
-----------------

The session stop ended the run in detailed routing. In the next session the same clone and build folder were
taken up with ``make`` of the base's final database, so only detailed routing and the finish stage ran again. Detailed
routing took three passes, the second and third after antenna repair, and ended with no violations and no antenna
violation (75 minutes, beside other runs). The flow's own report of the routed block read a worst setup slack of
+0.290 ns (r28: +0.16 ns) and a worst hold slack of -0.086 ns with the scan enable free.

The ECO and sign-off
--------------------

The ECO of this run is not that of commit 0c79fe6 but of the commits that followed it: chains of single-load buffers
removed on every path inside a round's margin and a fourth round allowed (802cc9f), each clock buffer whose sinks read
over 0.22 ns of clock-pin slew at the slow corner taken one size up (24a526e, after ``repair_design`` since cd0f643),
and the slew violators listed before any edit upsized as well as those listed after ``repair_design`` (fb2b5e7).
The clone's own RTL stayed that of 0c79fe6 (``rtl/veq_sum_tree.sv`` without the later ``keep`` on ``y``), and its
stage keys were set back to that RTL, so that synthesis, placement, the tree and routing were not run again.

Three attempts at the ECO's first round:

.. list-table::
   :header-rows: 1

   * - ECO of
     - Round 1 setup (ns)
     - Round 1 hold (ns)
     - Slew and capacitance violations
     - What happened
   * - 24a526e
     - --
     - --
     - --
     - stopped with EST-0104: the clock buffers were upsized between the estimate and ``repair_design``
   * - cd0f643
     - +0.103
     - +0.032
     - 10
     - both clock buffers of r28 upsized again (``clk_s3`` leaf, ``u_delay.clk_line``); ten SRAM input pins of
       ``u_mem3`` still over their 0.60 ns limit (up to 0.74 ns), because the report taken after ``repair_design``
       listed none of them; stopped in round 2 for the fix
   * - fb2b5e7
     - +0.044
     - +0.032
     - 0
     - the eight ``sg13g2_buf_2`` ahead of those pins taken to ``sg13g2_buf_8``; the worst path ran from
       ``tag_swap`` to ``u_bank.wdata_q[2][12]`` through a ``sg13g2_buf_2`` that the round's ``repair_design`` had
       put on a select net with nine loads and 0.24 pF

The second round of the last attempt (margin 0.20 ns, sizing and pin swaps, four chain buffers removed) read setup
+0.201 ns, hold +0.051 ns and no slew or capacitance violation on its own extraction, which met both targets and
ended the rounds. Its report still listed one driver over the fanout limit of 8 (``fanout17371``, 9 loads, a
buffer that the round's ``repair_design`` inserted); the ECO's status does not count fanout, and sign-off's
``electrical`` check, which leaves antenna diodes aside, judges it.


Sign-off
--------

The final report, GDS, views and sign-off followed the ECO in the same ``make signoff`` (``SIGNOFF_JOBS`` 4, beside
run r30). Sign-off read ``SIGNOFF FAIL veq (not signed off): 28 passed; failed: clocks, rebuilt, record``:

- ``clocks``: port skew in functional mode at the slow corner 0.529 ns against at most 0.5 ns. Two of 410 port
  registers are over, both S1 registers of the input stage (``u_datapath.square_i_s1[8]`` at 1.216 ns against a
  mean arrival of 1.745 ns). They sit on the ungated register tree, which this run clocks from above all four of
  its delay buffers, so they arrive earlier than in run r28, where two of the four were skipped and port skew
  passed. The clock-pin slew now passes (133.6 ps at the typical corner against 157 ps in r28).
- ``rebuilt`` and ``record``: the committed views and the record are still release 1.2's.
- ``goals`` passed: the period 6.6667 ns, setup +0.201 ns, hold +0.051 ns and 74.56 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup, functional, slow / typical / fast
     - +0.201 / +1.680 / +2.349 ns
   * - Worst setup, shift, slow / typical / fast
     - +1.477 / +3.551 / +4.713 ns
   * - Worst hold, functional, slow / typical / fast
     - +0.090 / +0.081 / +0.051 ns
   * - Worst hold, shift, slow / typical / fast
     - +0.161 / +0.101 / +0.051 ns
   * - Power on the workload
     - 74.56 mW (internal 53.36, switching 21.19; clock 15.16, flip-flops 43.38, other logic 16.01, SRAMs 0.01)
   * - Clock latency, skew, slew
     - 1.745 ns mean arrival at the slow corner (0.697 ns at the fast), skew 0.835 ns, slew 133.6 ps at the
       typical corner
   * - Port skew
     - 0.529 ns
   * - Logic cells, flip-flops, cell area
     - 41,037, 4,722, 817,442 um2
   * - Static drop, DRC, router violations
     - 0.123%, 0, 0

``lock``, ``design``, ``bench``, ``coverage``, ``mutants`` (survivors 23 and 26), ``gatesim``, ``equiv``, ``rtl``
(26 of 16,015 compare points on random cycles), ``lvs``, ``drc``, ``antenna``, ``electrical``, ``slack``,
``corners``, ``power`` and ``ir`` passed.

The project's own checks (``runs/r29_*.txt``):

- ``stage-check`` passed: spread 0.776 ns, from forward S10 at +0.977 ns to S11 update at +0.201 ns, with S5 at
  +0.207 ns and S3 at +0.244 ns (``runs/r29_stage_slack.txt``).
- ``reset-check``, ``scan-check`` (8 chains), ``outline-check`` and ``power-sources-check`` passed.
- ``lef-compare`` passed: the abstract that this run's ``make views`` wrote has release 1.2's outline, 371 pins and
  port rectangles on the same layers (``runs/r29_lef_compare.txt``).
- ``fanout-check`` failed: ``y_code_q_s7[4]`` at 17 loads, as in run r28; this run's RTL is that of 0c79fe6, from
  before the fix of f986c38.
- ``power-breakdown`` failed: the clock tree's buffers and inverters draw 14.721 mW against 13.600 mW
  (``runs/r29_power_breakdown.txt``); every other row and the block's total (74.53 mW against 76.4 mW) are inside.

What this run leaves for the next pass: the port registers of S1 need to arrive at least 0.03 ns later, within
0.5 ns of the mean. Run r28, with two of the four delay buffers kept above the register tree, passed port skew with
S2 as its worst stage at global routing, and S2 has +0.490 ns here, so keeping part of the padding is the next
trial; it was not tried on this run. The clock tree needs about 1.2 mW less for its row of the budget.

.. figure:: r29_units.png

   The routed block of run r29 after the ECO, coloured by unit, drawn by ``scripts/unit_picture.py`` from the eco
   variant's ``6_final.odb`` (the command of ``make units-picture`` with another output file).
