Oloron-VEQ runs
===============

Slack is at the slow corner (1.08 V, 125 C) in functional mode, with 5% derates and 0.22 ns setup uncertainty. For
r01, r02 and r25 it was read with ideal clocks and placement parasitics, one corner loaded. For the routed runs it is the
sign-off command's, with the extracted layout at every corner, and hold is the worst over the corners and modes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Logic cells
     - Record
   * - r01
     - ea4583d and an uncommitted nine-stage datapath
     - detailed placement, no timing repair
     - -1.85
     - -271
     - not run
     - not run
     - not run
     - 42,641
     - r01_place_9_stages.rst
   * - r02
     - aa9aeba
     - placement with setup repair
     - -0.24
     - -27.6
     - not run
     - not run
     - not run
     - 44,235
     - r02_place_11_stages.rst
   * - r03
     - 868b451 flow, RTL of 25a8783
     - GDS, full sign-off
     - +0.130
     - 0
     - -0.019 (func), -1.24 (shift)
     - 0
     - 0
     - 39,066
     - r03_first_route.rst
   * - r04
     - 868b451 flow, RTL of 0157c44
     - GDS, sign-off to timing
     - -0.229
     - -0.229
     - -0.182
     - 0
     - not run
     - 38,530
     - r04_r05_fanout_clones.rst
   * - r05
     - b9bf304 flow, RTL of 0157c44
     - GDS, full sign-off
     - -0.099
     - -0.351
     - +0.047
     - 0
     - 0
     - 38,530
     - r04_r05_fanout_clones.rst
   * - r06
     - 4f27afd, empty ``build/``
     - GDS, full sign-off
     - -0.411
     - -9.197
     - +0.021
     - 0
     - 0
     - 38,508
     - r06_r08_clean_checkout.rst
   * - r07
     - cdd2cb7, from global placement
     - GDS, full sign-off
     - -0.138
     - -0.749
     - met
     - 0
     - stopped
     - 38,508
     - r06_r08_clean_checkout.rst
   * - r08
     - 28e5a5b, post-route ECO on r07
     - GDS, full sign-off
     - +0.052
     - 0
     - +0.020
     - 0
     - 0
     - 38,508
     - r06_r08_clean_checkout.rst
   * - r09
     - 8435c92 and the uncommitted output-stage change
     - global route, stopped
     - not read
     - not read
     - not run
     - not run
     - not run
     - 38,506
     - r09_r12_decisions_at_the_outputs.rst
   * - r10
     - RTL and flow of 6c67951, empty ``build/``
     - GDS, ECO, sign-off timing
     - -1.050 (-0.737 before the ECO)
     - not read
     - -0.001 before the ECO
     - 0
     - not run
     - 38,175
     - r09_r12_decisions_at_the_outputs.rst
   * - r11
     - dfb9b16, fresh clone beside the lock, empty ``build/``
     - GDS, full sign-off, own checks
     - -0.082
     - -0.481
     - +0.034
     - 0
     - 0
     - 38,173
     - r09_r12_decisions_at_the_outputs.rst
   * - r12
     - r10 placement with the term-gate clocking of 6906185
     - clock tree, global route stopped
     - -0.024 after the tree (placement parasitics)
     - not read
     - not run
     - not run
     - not run
     - 38,175
     - r09_r12_decisions_at_the_outputs.rst
   * - r13
     - r11's routed block, ECO in rounds (working tree before 29951d4)
     - ECO rounds 1 to 3, no sign-off
     - -0.003 after round 3 (ECO's extraction, scan enable free)
     - not read
     - +0.033 (ECO's extraction)
     - 0
     - not run
     - 38,173
     - r13_r16_closure_and_release.rst
   * - r14
     - r11's placement, term-gate clocking of 6906185, ECO of 29951d4 (tree equal to 4ac8f4e)
     - GDS, full sign-off, own checks
     - +0.150
     - 0
     - +0.033
     - 0
     - 0
     - 38,173
     - r13_r16_closure_and_release.rst
   * - r15
     - r14's routed block, ECO of ffb10b6
     - ECO, sign-off of parasitics, electrical, slack, corners
     - +0.150
     - 0
     - +0.033
     - 0
     - not run
     - 38,173
     - r13_r16_closure_and_release.rst
   * - r16
     - d540dbe, fresh clone beside the lock, empty ``build/`` (sign-off of record)
     - GDS, views, full sign-off with ``--record``, own checks
     - +0.150
     - 0
     - +0.033
     - 0
     - 0
     - 38,173
     - r13_r16_closure_and_release.rst
   * - r17
     - c382462, fresh clone beside the lock, ``build/`` copied from r16 (release run)
     - views, full sign-off with ``--release``, own checks
     - +0.150
     - 0
     - +0.033
     - 0
     - 0
     - 38,173
     - r13_r16_closure_and_release.rst
   * - r18
     - 957d8a6 and trials of the tree settings, from r16's placement
     - clock tree and its repair (trials a to i), global route (trials f, h with and without delay buffer derates, i)
     - +0.083 (h, tree stage); -0.41 (i, global route)
     - -19.91 (i, global route)
     - not run
     - not run
     - not run
     - not run
     - r18_clock_tree_trials.rst
   * - r19
     - 957d8a6, fresh clone beside the lock, empty ``build/``
     - detailed route; stopped before the ECO
     - -0.22 (flow report, routed)
     - -0.59
     - not run
     - not run
     - not run
     - not run
     - r18_clock_tree_trials.rst
   * - r20
     - 957d8a6, second fresh clone for the release run
     - stopped in synthesis when the branch buffers changed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - none
   * - r21
     - f05f4cc, fresh clone beside the lock, empty ``build/``; ECO of 2dc915f; sign-off at dea9a2c (sign-off of record)
     - GDS, views, full sign-off with ``--record``, own checks
     - +0.146
     - 0
     - +0.055
     - 0
     - 0
     - 38,173
     - r21_r22_release_1_1.rst
   * - r22
     - f05f4cc, second fresh clone, empty ``build/``; ECO of 2dc915f; release run at cd3e4d1
     - views, full sign-off with ``--release``, own checks
     - +0.146
     - 0
     - +0.055
     - 0
     - 0
     - 38,173
     - r21_r22_release_1_1.rst
   * - r23 base
     - 4d59bb4, fresh clone beside the lock, empty ``build/``; sign-off at 654aefe (record run of release 1.2)
     - base with 100 spare groups: GDS, full sign-off with ``--record``, own checks
     - +0.179
     - 0
     - +0.054
     - 0
     - 0
     - 38,173
     - r23_release_1_2.rst
   * - r23 metal revision 1
     - base of r23; ``make mr1`` at 727ba0f, views and sign-off at 2009c33
     - metal revision 1 on 66 spares: GDS, views, full sign-off with ``--record``, own checks
     - +0.177
     - 0
     - +0.055
     - 0
     - 0
     - 38,487
     - r23_release_1_2.rst
   * - r24 base
     - fe3ac01, fresh clone beside the lock, empty ``build/`` (release run of release 1.2)
     - base with 100 spare groups: GDS, full sign-off with ``--release``, own checks, by one ``make release``
     - +0.179
     - 0
     - +0.054
     - 0
     - 0
     - 38,173
     - r24_release_1_2.rst
   * - r24 metal revision 1
     - fe3ac01, same run as r24 base
     - metal revision 1 on 66 spares: GDS, views, full sign-off with ``--release``, own checks
     - +0.177
     - 0
     - +0.055
     - 0
     - 0
     - 38,487
     - r24_release_1_2.rst
   * - r25
     - 96481c8 (RTL, constraints), 134e8b4 (placement repair)
     - trial of the 150 MHz grade: placement with setup repair, ideal clocks, placement parasitics
     - -0.13
     - -2.3
     - not run
     - not run
     - not run
     - 38,490
     - r25_trial_150mhz.rst
   * - r26
     - 134e8b4
     - first full pass at 6.6667 ns, stopped in the repair at global routing
     - -0.929 (global routing)
     - -188.3
     - not run
     - 0 overflow
     - not run
     - 38,490
     - r26_first_full_pass.rst
   * - r27
     - 17a90a7
     - prefix adders, delay mapping of five stages, wider repair margins; stopped in detailed routing
     - -0.558 (global routing)
     - -36.5
     - not run
     - 0 overflow
     - not run
     - 40,303
     - r27_delay_mapping_and_prefix_adders.rst
   * - r28
     - c2540a0
     - slicer error sign, delay mapping of S9 and S10, register tree above two delay buffers; full pass and
       sign-off (FAIL: clocks, goals, rebuilt, record; fanout-check and power-breakdown failed)
     - +0.093 (sign-off)
     - 0.0 (sign-off)
     - +0.037 (sign-off)
     - 0 overflow
     - 0
     - 41,037
     - r28_slicer_and_register_tree.rst
   * - r29
     - 0c79fe6
     - register tree above all of its delay buffers, ECO of fb2b5e7; full pass and sign-off (FAIL: clocks on port
       skew 0.529 ns, rebuilt, record; fanout-check and power-breakdown failed)
     - +0.201 (sign-off)
     - 0.0 (sign-off)
     - +0.051 (sign-off)
     - 0 overflow
     - 0
     - 41,037
     - r29_register_tree_unpadded.rst
   * - r30
     - f986c38
     - ``y`` kept apart from its Booth code; full pass, stopped in its third ECO round
     - +0.126 (second ECO round, the ECO's extraction)
     - 0.0 (routed)
     - -0.002 (second ECO round)
     - 0 overflow
     - 0 router violations
     - 41,197
     - r30_y_kept_apart.rst
   * - r31
     - 72cb0f3
     - from r30's placement: three register-tree delay buffers kept; routed, stopped after its first ECO round
     - -0.226 (first ECO round, the ECO's extraction)
     - not read
     - +0.040 (first ECO round)
     - 0 overflow
     - 0 router violations
     - 41,197
     - r31_r34_clock_tree_and_skew.rst
   * - r32
     - 2215f5c
     - as r31 with merged gated leaves and no dummy loads; routed; ECO again with the skew buffers of 5fc1dc8 and
       c7ea633 (three rounds, two outside the make loop); sign-off (FAIL: rebuilt, record; every own check passed)
     - +0.139 (sign-off)
     - 0.0 (sign-off)
     - +0.045 (sign-off)
     - 0 overflow
     - 0
     - 41,197
     - r31_r34_clock_tree_and_skew.rst
   * - r33
     - 5fc1dc8
     - as r32 with the S2 and S3 gates two and one buffers later from the tree on; stopped in detailed routing
     - -0.589 (global routing)
     - -35.3 (global routing)
     - not run
     - 0 overflow
     - not run
     - 41,197
     - r31_r34_clock_tree_and_skew.rst
   * - r34
     - 75905bd
     - as r33 with three and two buffers; routed, stopped in its second ECO round
     - +0.141 (first ECO round, the ECO's extraction)
     - not read
     - +0.051 (first ECO round)
     - 0 overflow
     - 0 router violations
     - 41,197
     - r31_r34_clock_tree_and_skew.rst
   * - r34, sign-off
     - be5c69d
     - r34's routed block, ECO again (two rounds, the open-net step), views and sign-off (FAIL: rebuilt, record;
       every own check passed); the same final database and views as r35
     - +0.160 (sign-off)
     - 0.0 (sign-off)
     - +0.050 (sign-off)
     - 0 overflow
     - 0
     - 41,197
     - r35_record_1_3.rst
   * - r35
     - be5c69d (record and views committed in c5a3065)
     - record run of release 1.3: one ``make signoff SIGNOFF_ARGS=--record`` from an empty ``build/`` in 2 h 34 min;
       sign-off FAIL only on ``rebuilt`` (release 1.2's committed models), every own check passed; 72.64 mW; at
       c5a3065 with the release bars on the same build, ``SIGNOFF PASS veq: 31 passed``
     - +0.160 (sign-off)
     - 0.0 (sign-off)
     - +0.050 (sign-off)
     - 0 overflow
     - 0
     - 41,197
     - r35_record_1_3.rst
   * - r36
     - d7d0a98, fresh clone beside the lock, empty ``build/`` (release run of release 1.3)
     - release run of release 1.3: one ``make release SIGNOFF_JOBS=8`` in 2 h 04 min; ``SIGNOFF PASS veq: 31
       passed``, every own check passed; 72.64 mW; every figure and the final database equal r35's
     - +0.160 (sign-off)
     - 0.0 (sign-off)
     - +0.050 (sign-off)
     - 0 overflow
     - 0
     - 41,197
     - r36_release_1_3.rst
   * - r37
     - 3521a6b, fresh clone, empty ``build/``
     - the sticky STATUS bits on the bank reset, flow unchanged: routed with no violations; first ECO round -0.075 ns
       (every failing endpoint in S2); stopped in the second round
     - -0.075 (ECO's extraction)
     - not read
     - +0.047 (ECO's extraction)
     - 0 overflow
     - 0
     - 41,277
     - r37_r41_status_reset.rst
   * - r38
     - 3521a6b with four and three skew buffers, r37's placement
     - tree and global routing (-0.610 ns); stopped in detailed routing
     - -0.610 (global routing)
     - not read
     - not read
     - 0 overflow
     - not run
     - 41,277
     - r37_r41_status_reset.rst
   * - r39
     - 3521a6b with six and four skew buffers, r37's placement
     - global routing -0.440 ns; ECO +0.158 and +0.146 ns; sign-off against release 1.3's views and record, the same
       figures as r41
     - +0.146 (sign-off)
     - 0.0 (sign-off)
     - +0.048 (sign-off)
     - 0 overflow
     - 0
     - 41,277
     - r37_r41_status_reset.rst
   * - r40
     - 3521a6b with five and three skew buffers, r37's placement
     - tree and global routing (-0.547 ns); stopped
     - -0.547 (global routing)
     - not read
     - not read
     - 0 overflow
     - not run
     - 41,277
     - r37_r41_status_reset.rst
   * - r41
     - b39ef72, fresh clone, empty ``build/`` (views and record committed after it)
     - record run: one ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` in 2 h 40 min; ``SIGNOFF FAIL``, 29
       passed, failed only ``rebuilt`` (release 1.3's committed models); own check ``fanout-check`` failed (2 bits at
       17 loads); 72.71 mW
     - +0.146 (sign-off)
     - 0.0 (sign-off)
     - +0.048 (sign-off)
     - 0 overflow
     - 0
     - 41,277
     - r37_r41_status_reset.rst
   * - r42
     - 8684a54, fresh clone, empty ``build/``
     - record run: one ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` in 2 h 22 min, with the two fanout
       clones after global placement; ``SIGNOFF FAIL``, 28 passed, failed ``rebuilt`` (r41's committed models) and
       ``goals`` (setup +0.098 against +0.1 ns); every own check passed, ``fanout-check`` included; 72.59 mW
     - +0.098 (sign-off)
     - 0.0 (sign-off)
     - +0.060 (sign-off)
     - 0 overflow
     - 0
     - 41,277
     - r42_r43_fanout_clones.rst
   * - r43
     - cc8db44, on run r42's build (views committed before its sign-off)
     - record run: the ECO again at 8968c99 (``make eco views``, five rounds, 1 h 27 min), then one ``make signoff
       SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` at cc8db44 (30 min); ``SIGNOFF PASS veq: 30 passed``, every own check
       passed; 72.58 mW
     - +0.116 (sign-off)
     - 0.0 (sign-off)
     - +0.060 (sign-off)
     - 0 overflow
     - 0
     - 41,277
     - r42_r43_fanout_clones.rst
