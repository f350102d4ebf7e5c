Run r27: prefix adders in the update loop, delay mapping of five stages, wider repair margins
=============================================================================================

Run r27 was ``make signoff SIGNOFF_JOBS=6`` in a fresh clone of 17a90a7 with an empty ``build/``, started at 23:45.
Against run r25 it carries three changes:

- the update loop of every tap adds the low 13 bits of the accumulator in Kogge-Stone prefix adders, with the
  rounding offset folded into the accumulator and the saturated upper outcomes formed in parallel, and forms the
  negated S10 terms beside their adders (``make module-equivalence`` proves the tap equal to release 1.2's);
- synthesis maps the input cones of S11, S2, S3, S4 and S8 for delay, one stage at a time, ahead of the rest;
- setup is repaired to 0.3 ns after placement and 0.5 ns after the tree.

Synthesis gave 40,303 logic cells and 4,722 flip-flops, and 54.3% starting utilization (691,537 um2 of cells and
201,957 um2 of SRAMs), 8,600 um2 more than run r25. In a synthesis of the tap alone, the new update loop read
+0.38 ns into the coefficients and 2,429 um2 more per tap (33 cells on the worst S11 path against 39).

Stage table at placement
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - r25 before repair
     - r27 before repair
     - r25 after repair
     - r27 after repair
   * - S2
     - -0.307
     - -0.181
     - -0.132
     - 0.245
   * - S3
     - -0.254
     - 0.068
     - 0.170
     - 0.307
   * - S4
     - -0.157
     - 0.247
     - 0.140
     - 0.360
   * - S5
     - 0.011
     - -0.207
     - 0.134
     - 0.302
   * - S6
     - 0.110
     - 0.251
     - 0.192
     - 0.300
   * - S7
     - 0.053
     - 0.194
     - 0.209
     - 0.316
   * - S8
     - -0.079
     - 0.324
     - 0.222
     - 0.327
   * - S9
     - 0.094
     - 0.040
     - 0.157
     - 0.321
   * - S10 forward
     - 1.155
     - 0.564
     - 1.153
     - 0.739
   * - S10 update
     - 0.076
     - -0.189
     - 0.166
     - 0.194
   * - S11
     - -0.262
     - 0.440
     - 0.147
     - 0.377

Slack in ns at the slow corner, placement parasitics, ideal clocks (``make placed-stages``). The mapped stages gained
0.13 to 0.70 ns before the repair. S5 and the S10 update registers, which were not mapped, lost 0.22 and 0.27 ns, and
the S10 update registers are the worst stage after the repair.

After the tree and global routing
---------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - r26 worst (ns)
     - r26 total (ns)
     - r27 worst (ns)
     - r27 total (ns)
     - r27 worst endpoint
   * - after the tree and its repair
     - -0.393
     - -14.0
     - -0.135
     - -5.4
     - ``g_tap[0].error_for_q_s10``
   * - start of the repair at global routing
     - -0.929
     - -188.3
     - -0.558
     - -75.8
     - ``u_basis.m2_s2[16]``
   * - end of the repair at global routing
     - stopped
     - stopped
     - -0.558
     - -36.5
     - ``u_basis.m2_s2[16]``, 125 endpoints failing

The repair at global routing took 754 s and left the worst path where it started. A separate global route of the
tree's database, timed at the slow corner, shows why (worst -0.90 ns, total -77.4 ns before
the repair): the worst paths, ``square_q_s1[0]`` to ``m2_code_s2`` bits 20 to 23 at -0.84 to -0.90 ns, launch from
the ungated register tree at 2.144 ns and capture on the gated S2 branch at 1.868 to 1.887 ns. The tree builder put
three delay buffers (0.57 ns) at the root of the register tree to match the gated branches, and at global routing
the register tree, which spans the die, came out 0.26 to 0.28 ns slower than those branches instead.
Run r28 clocks the register tree from above two of the three delay buffers and takes the slicer's error sign in
parallel for the S10 update registers.

Detailed routing converged to no violations in its first pass (12,705 after the first iteration) and was in its
second pass, after the antenna repair, when the run was stopped at 01:52 to give its cores to run r29. The ECO,
sign-off and the build time of a whole pass were not reached.
