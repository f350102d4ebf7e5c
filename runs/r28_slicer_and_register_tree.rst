Run r28: slicer error sign, delay mapping of S9 and S10, register tree above its padding
========================================================================================

Run r28 is ``make signoff SIGNOFF_JOBS=6`` in a fresh clone of c2540a0 with an empty ``build/``, started at 00:32.
Against run r27 it carries three changes: the slicer takes the error sign of the raw and of the corner level in
parallel (``make module-equivalence`` proves it equal to release 1.2's slicer), synthesis maps S9 and S10 for delay
as well, and the ungated register tree is clocked from above two of the delay buffers at its root.

Synthesis gave 41,037 logic cells and 4,722 flip-flops, and 54.7% starting utilization (697,532 um2 of cells),
0.3 points inside the floorplan check's limit. Mapping S5 as well would have cost another 7,500 um2 and was left out.

Stage table at placement
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - r27 after repair
     - r28 before repair
     - r28 after repair
   * - S2
     - 0.245
     - -0.383
     - 0.303
   * - S3
     - 0.307
     - 0.165
     - 0.292
   * - S4
     - 0.360
     - 0.214
     - 0.318
   * - S5
     - 0.302
     - 0.117
     - 0.300
   * - S6
     - 0.300
     - 0.440
     - 0.404
   * - S7
     - 0.316
     - 0.134
     - 0.324
   * - S8
     - 0.327
     - 0.171
     - 0.329
   * - S9
     - 0.321
     - 0.375
     - 0.356
   * - S10 forward
     - 0.739
     - 1.385
     - 1.360
   * - S10 update
     - 0.194
     - 0.729
     - 0.712
   * - S11
     - 0.377
     - 0.240
     - 0.393

Slack in ns at the slow corner, placement parasitics, ideal clocks. The S10 update registers gained 0.52 ns from
the slicer change and are no longer near the worst. The spread after the repair is 0.42 ns without S1 and forward
S10, and 1.07 ns with forward S10.

After the tree and global routing
---------------------------------

The tree builder put four delay buffers at the root of the register tree this time, and the flow skipped two of
them. Each tap's term gate had delay padding to take its clock from above, tap 1's included (two buffers), which
release 1.1 and 1.2 lacked.

.. list-table::
   :header-rows: 1

   * - Step
     - r27 worst (ns)
     - r28 worst (ns)
     - r28 total (ns)
     - r28 worst endpoint
   * - after the tree and its repair toward 0.5 ns
     - -0.135
     - +0.155
     - 0
     - ``u_slicer.above_q_s9[6]``
   * - start of the repair at global routing
     - -0.558
     - -0.280
     - -28.5
     - ``u_basis.m2_code_s2[18]``
   * - end of the repair at global routing
     - -0.558
     - -0.280
     - -21.6
     - ``u_basis.m2_code_s2[18]``, 113 endpoints failing

A fresh global route of the repaired database, timed at the slow corner, reads -0.39 ns and a total of -22.0 ns. Its
failing endpoints are S2's ``m2_s2`` and ``m2_code_s2`` registers (-0.29 to -0.38 ns) and tap 4's ``product_qi_s5``
(-0.29 to -0.39 ns). On the worst S2 path the S1 register still launches at 2.138 ns and the S2 register captures at
2.037 ns, so the register tree now arrives 0.10 ns late there, against 0.26 to 0.28 ns in run r27. Skipping the two
delay buffers left at the root (about 0.3 ns) is the next step for S2. S1 has 2.16 ns to spare, and the same 0.3 ns
is taken from every path out of a gated branch into an ungated register, among them the output stage (forward S10,
+1.36 ns at placement); the other such paths were not listed in this run.

Routing and the ECO
-------------------

Detailed routing took 56 minutes in three passes (the second and third after antenna repair) and ended with no
violations and no antenna violation. The flow's own report of the routed block, with both corners loaded and
OpenROAD's extraction, read a worst setup slack of +0.16 ns and no negative total, so the routes came out about
0.44 ns better than the global-route estimate on the same endpoints.

The first ECO round, timed on the routed block's extraction with one corner per session, read +0.047 ns setup at the
slow corner (``g_tap[4].product_qi_s5[22]``, 4 endpoints under the round's 0.15 ns margin) and +0.008 ns hold at the
fast corner. Its setup repair took the worst to +0.099 ns with two buffers, one resize and one pin swap, and its hold
repair inserted 19 cells.

Each round is timed afresh on its own extraction. The rounds ended as follows (``6_eco_N.status``), each short of
the 0.12 ns setup target that ends them:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup margin
     - Setup after (ns)
     - Hold after (ns)
     - Slew and capacitance violations
   * - 1
     - 0.15
     - +0.078
     - +0.038
     - 1
   * - 2
     - 0.20
     - +0.079
     - +0.038
     - 0
   * - 3
     - 0.25
     - +0.093
     - +0.037
     - 0

The worst endpoint stayed tap 4's ``product_qi_s5`` (S5) through the rounds. Round 2 read +0.109 ns on its own
estimate before its reroute and +0.079 ns on the fresh extraction after it. S5 is not mapped for delay, and
mapping it would cost about 7,500 um2, which the 55.0% limit of the floorplan check no longer allows at 54.7%.
The final report, GDS, views and sign-off of this run were running at 03:50, when this record was last written,
so their figures are not here.

Final report, GDS and sign-off (resumed)
----------------------------------------

The session stop ended the run while it wrote the GDS. In the next session ``make signoff`` was started again in the
same clone and build folder (c2540a0), so only the eco variant's final report and GDS, the views and the sign-off
ran; the three ECO rounds were kept. Sign-off of the routed block read ``SIGNOFF FAIL veq (not signed off): 27 passed;
failed: clocks, rebuilt, goals, record``:

- ``clocks``: clock-pin slew at the typical corner 157.02 ps against at most 150 ps, 5 of 4,822 pins, all behind one
  ``sg13g2_buf_4`` leaf of ``u_basis.clk_s3`` (``clkbuf_4_11__f``) whose seven sinks, tap 2's operand registers and
  a dummy load, spread over 340 um. The same pins read 0.250 ns at the slow corner.
- ``goals``: ``setup_slack_func_slow_1p08V_125C_ns`` 0.093237 against at least 0.1, the figure of the third ECO
  round's own extraction to the picosecond.
- ``rebuilt`` and ``record``: the committed views and the record are release 1.2's, at 137.5 MHz.

Figures of that sign-off (``build/signoff/full/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup, functional, slow / typical / fast
     - +0.093 / +1.755 / +2.395 ns
   * - Worst setup, shift, slow / typical / fast
     - +1.406 / +3.511 / +4.694 ns
   * - Worst hold, functional and shift, slow / typical / fast
     - +0.171 / +0.096 / +0.037 ns
   * - Power on the workload
     - 74.54 mW (internal 53.34, switching 21.19; clock 15.19, flip-flops 43.40, other logic 15.94, SRAMs 0.01)
   * - Clock latency, skew, slew
     - 1.798 ns at the slow corner, 0.603 ns, 157 ps
   * - Logic cells, flip-flops, cell area
     - 41,037, 4,722, 817,534 um2
   * - Static drop, DRC, router violations
     - 0.122%, 0, 0

Of the project's own checks, ``stage-check`` passed (spread 1.186 ns from forward S10 at +1.279 ns to S5 at
+0.093 ns, tap 4's ``product_qi_s5``), and so did ``reset-check``, ``scan-check`` (8 chains), ``outline-check`` and
``power-sources-check``. Two failed:

- ``fanout-check``: ``u_slicer.y_code_q_s7[4]`` drives 17 loads, one over the limit of 16. Its loads are already in
  the synthesized netlist: synthesis merged ``y_q_s7[1]``, which equals that Booth select, into the code register,
  so the output stage's ``y_q_s8[1]`` is one of them, and the delay mapping of S8 raised the code bit's own loads
  from 13 per copy (release 1.2) to 16.
- ``power-breakdown``: the clock tree's buffers and inverters draw 14.753 mW against the budget's 13.600 mW. By
  cell name: 628 leaf-cluster buffers 5.11 mW, 432 inner H-tree buffers 4.31 mW, 192 leaves of the root tree
  2.13 mW, 86 branch roots 1.74 mW, 69 delay buffers 1.09 mW, 247 dummy loads 0.36 mW. The gated trees end their
  H-tree where a branch holds at most 8 sinks, so a tap's ``clk_kernel`` (132 sinks) gets five levels and leaves of
  about four sinks each.

Probes on the routed block
--------------------------

Two changes to the ECO stage were tried on this block before they were committed, each in a session of its own:

- A fourth round, with chains of single-load buffers removed on every path inside the round's margin (0.25 ns)
  instead of only on failing paths, took out five ``sg13g2_buf_1`` in series (0.56 ns) on tap 4's
  ``product_qi_s5[22]`` path, resized one cell and swapped 16 pins. Its own extraction then read setup +0.123 ns and
  hold +0.037 ns. This is commit 802cc9f.
- Upsizing each clock buffer whose sinks read over 0.22 ns of clock-pin slew at the slow corner took the
  ``clk_s3`` leaf from ``sg13g2_buf_4`` to ``sg13g2_buf_8`` and one ``u_delay.clk_line`` buffer from
  ``sg13g2_buf_2`` to ``sg13g2_buf_4``; the worst pin then read 0.151 ns at the slow corner (timed, not routed).
  This is commit 24a526e, with the upsizing moved after ``repair_design`` in cd0f643, because an edit ahead of it
  stopped the first round with EST-0104.
