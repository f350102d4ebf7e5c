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
