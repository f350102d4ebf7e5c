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

