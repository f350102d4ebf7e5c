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
S2. The start of that repair read worse than r28's, on tap 4's operand registers (S4). Detailed routing was running at
02:55, when this record was written.
