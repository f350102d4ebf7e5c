Run r30: y kept apart from its Booth code
=========================================

Run r30 is ``make signoff SIGNOFF_JOBS=6`` in a fresh clone of f986c38 with an empty ``build/``, started at 06:03
beside the sign-off of run r29. Against run r29 it carries one RTL change and the ECO of that commit:

- ``y_i_s7`` and ``y_q_s7`` are kept (``(* keep *)``) apart from the Booth code of ``y`` that the slicer multiplies.
  Bits 0 and 1 of ``y`` equal two of the code's selects, and synthesis had merged them into the code registers, so
  that the output stage's ``y_q_s8[1]`` was a load of ``y_code_q_s7[4]``. With S8 mapped for delay, that register
  drove 17 loads in run r28's sign-off, one over the limit of 16 (``fanout-check``). Synthesis of the sum tree alone
  keeps 198 flip-flops against 194.
- The ECO removes buffer chains inside each round's margin, allows a fourth round and upsizes slow clock buffers
  (802cc9f, 24a526e, cd0f643). The fix of fb2b5e7 (slew violators listed before any edit) came after the clone.

Synthesis and placement
-----------------------

Synthesis gave 41,197 logic cells and 4,726 flip-flops (r28: 41,037 and 4,722), 699,007 um2 of cells and a starting
utilization of 54.8%, inside the floorplan check's 55.0%. The four added flip-flops account for the flip-flop count;
the 160 further logic cells come from the mapping, which differs once its input changes.

Stage table after the placement repair (``runs/r30_placed_stage_slack.txt``; slack in ns at the slow corner,
placement parasitics, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Stage
     - r28 after repair
     - r30 after repair
   * - S2
     - 0.303
     - 0.108
   * - S3
     - 0.292
     - 0.336
   * - S4
     - 0.318
     - 0.311
   * - S5
     - 0.300
     - 0.294
   * - S6
     - 0.404
     - 0.358
   * - S7
     - 0.324
     - 0.340
   * - S8
     - 0.329
     - 0.400
   * - S9
     - 0.356
     - 0.459
   * - S10 forward
     - 1.360
     - 1.606
   * - S10 update
     - 0.712
     - 0.696
   * - S11
     - 0.393
     - 0.428

S2 (``u_basis.m2_code_s2``) is the worst stage, 0.2 ns below run r28's, and the spread is 1.50 ns.

After the tree and global routing
---------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - r29 worst (ns)
     - r30 worst (ns)
     - r30 total (ns)
     - r30 worst endpoint
   * - after the tree and its repair toward 0.5 ns
     - +0.286
     - +0.191
     - 0
     - ``u_basis.m2_code_s2[21]``
   * - start of the repair at global routing
     - -0.436
     - -0.683
     - -87.7
     - ``u_basis.m2_code_s2[18]``
   * - end of the repair at global routing
     - -0.249
     - -0.477
     - -28.8
     - ``u_basis.m2_code_s2[22]``, 85 endpoints failing

Global routing ended with no overflow (Metal2 58%, Metal3 55%).

Routing and the ECO
-------------------

Detailed routing ended with no violations at 08:12, 2 h 9 min after the start of synthesis, beside run r29's ECO
and sign-off. The flow's own report of the routed block read a worst setup slack of +0.296 ns and a worst hold slack
of -0.004 ns, so S2's -0.48 ns at global routing did not survive routing.

The ECO is that of f986c38, without the fix of fb2b5e7, and its rounds show what that fix is for:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup margin
     - Setup after (ns)
     - Hold after (ns)
     - Slew and capacitance violations
   * - 1
     - 0.15
     - +0.118
     - -0.002
     - 8
   * - 2
     - 0.20
     - +0.126
     - -0.002
     - 8

The eight slew violations are ``u_mem3`` input pins (up to 0.77 ns against 0.60 ns), which the report after
``repair_design`` did not list, as in run r29. The hold miss is ``g_tap[2].operand_q_s4[1]`` at the fast corner:
``repair_timing -hold`` reported it met at +0.051 ns without changing a cell in round 2, and the fresh extraction
read -0.002 ns again. No clock pin read over 0.22 ns at the slow corner in this run's tree. The run was stopped in
its third round before the session's end, so it has no sign-off; its databases up to the routed block stay in its
build folder.
