Oloron-VEQ releases
===================

Release 1.3
-----------

Release 1.3 is the 150 MHz grade: a new base-layer build whose core clock runs at 6.6667 ns at the slow corner with
OCV, carrying release 1.2's hand-off function (metal revision 1) bit and cycle exact, in the same outline, pins, pin
orders and SRAM places, with the same spare-cell plan. RTL freeze is declared at the RTL of f986c38. Release 1.3 is
commit d7d0a98. Its record run r35 (commit be5c69d) wrote its views and record, committed in c5a3065, and its release
run r36, one ``make release SIGNOFF_JOBS=8`` in a fresh clone of d7d0a98 with an empty ``build/``, read ``SIGNOFF PASS
veq: 31 passed`` with every own check passing in 2 h 04 min (``runs/r36_release_1_3.rst``).

What changed and why
~~~~~~~~~~~~~~~~~~~~

- **Metal revision 1 in the sources** (commit ff3ca72). The patches of ``eco/mr1/`` are applied to the RTL, model,
  testbench, case generator and design description, and the testbench and cases equal the locked ones. ``ID`` keeps
  0x56455112, because the grade changes nothing that firmware sees. ``eco/mr1/``, its flow stage and its sign-off
  configuration stay on the release 1.2 commit, and the ``rebuilt`` entries and the views' source return to the
  block after the ECO.
- **Core period 6.6667 ns** (commit 96481c8). The crossing, reset and scan-enable bounds take the core period, so
  they follow it. Shift, ``cfg_clk`` and the port budgets in ns are unchanged. ``signoff/veq.toml`` carries the
  grade's goals: period, setup +0.10 ns at the slow corner in functional mode, hold +0.03 ns, 76.4 mW.
- **Testbench clock 6.65 ns** (commit cc13573). At 6.6667 ns the testbench found no ``cfg_clk`` edge 1 ns clear of
  ``clk`` to launch a register request from in the ``bistport+clipflag`` run, because the two clocks stand at 3 to 1
  within 0.001 ns.
- **Power budget by class** (commit 3a3175e), in the specification, held by ``make power-breakdown``.
- **Update loop** (commit e6b78e7), for the stage-table line ``S11 -0.262 g_tap[3].coefficient_i[37]`` of run r25
  before the repair (K1). The low 13 bits of each update are added in Kogge-Stone prefix adders with the term's
  guard bit as carry-in, the rounding offset is added to the accumulator, which settles early, and the saturated
  upper outcomes are formed from the accumulator alone, so that the carries only select. S10 forms the negated terms
  beside their adders. In run r27, S11 read +0.440 ns at placement before the repair.
- **Delay mapping by stage** (commits e6b78e7 and 5f11907), for the lines ``S2 -0.307``, ``S3 -0.254``, ``S4
  -0.157``, ``S8 -0.079`` and ``S11 -0.262`` of run r25. ABC relaxes an unreachable required time to its own worst
  path, which in the flat block is a reset select from ``test_mode``, so every stage was mapped for area below it and
  a delay target changed nothing. Each listed stage's input cone is now mapped alone first. S5 is left out, because
  its multipliers would cost 7,500 um2 and the repair closes them.
- **Slicer error sign** (commit 5f11907), for the line ``S10 update 0.194 g_tap[4].error_for_q_s10[1]`` of run r27
  after the repair. The error signs of the raw and of the corner level are taken in parallel, and the magnitude
  compare only selects. ``make module-equivalence`` proves the slicer equal to release 1.2's.
- **Repair margins** (commit 17a90a7): 0.3 ns after placement and 0.5 ns after the tree, because run r26 read
  0.54 ns worse at global routing than after the tree.
- **Register tree** (commits c2540a0 and 0c79fe6): the ungated register tree is clocked from above the delay buffers
  that the tree builder put at its root, because in run r27 its S1 registers launched 0.26 to 0.28 ns after the
  gated S2 registers that capture from them at global routing, and still 0.10 ns after with two of four skipped in
  run r28.
- **ECO rounds** (commits 802cc9f, 24a526e, cd0f643 and fb2b5e7), for run r28's sign-off, which failed the setup
  goal at +0.093 ns (tap 4's ``product_qi_s5``) and the clock-pin slew at the typical corner (157 ps against 150 ps
  behind one ``clk_s3`` leaf). Buffer chains are removed on every path inside a round's margin, and a fourth round
  may follow (on r28's block a fourth round read +0.123 ns); each clock buffer whose sinks read over 0.22 ns at the
  slow corner, about 135 ps at the typical corner, goes one size up; and the slew violators that the block's own
  extraction lists before any edit are upsized as well as those listed after ``repair_design``.
- **``y`` kept apart from its Booth code** (commit f986c38), for run r28's register fanout list, where
  ``y_code_q_s7[4]`` drove 17 loads: synthesis had merged ``y_q_s7[1]`` into that code register, so the output
  stage's load sat on it. An attribute only; the function is unchanged.
- **LEF comparison** (commit 802cc9f): ``make lef-compare``, an own check of ``make signoff``, holds the grade's
  abstract to release 1.2's outline, pins and port layers (review H5).
- **Register tree padding** (commits 2dfe4b2 and 72cb0f3), for run r29's sign-off, which failed port skew at 0.529
  ns against 0.5 ns with all of the register tree's delay buffers skipped, and for run r30's block, whose port
  registers read from 0.684 ns before the mean arrival to 0.414 ns after it. Three of the root's delay buffers are
  kept; on run r32's routed block port skew read 0.454 ns.
- **Merged gated leaves** (commit 2215f5c), for the clock tree's row of the power budget (14.72 mW against 13.60
  mW in run r29, review H3). Below a clock gate, where a buffer drives two leaves with 8 sinks or fewer together, one
  leaf takes both groups and the buffer above it becomes ``sg13g2_buf_2``; the tree builder's dummy loads are left
  out. On run r30's placement 156 pairs merged, and the tree's estimate after the tree fell from 10.43 to 8.37 mW.
- **Useful skew at S2** (commits 5fc1dc8, c7ea633 and 75905bd), for the stage-table line ``S2 -0.186
  u_basis.m2_s2[24]`` of run r32's routed block, where S3 read +0.264 ns and S4 +0.805 ns: S2 captures from the S1
  port registers, which port skew holds near the mean arrival. The basis generator's S2 gate is clocked three
  ``sg13g2_buf_8`` later and its S3 gate two, after the tree and ahead of its repair.
- **ECO** (commits 2dfe4b2, 8186a90, bc8b71e and 6388879): a delay cell ahead of each hold endpoint that the hold
  repair leaves on its old driver (run r30: ``g_tap[2].operand_q_s4[1]`` at -0.002 ns for two rounds); a strong
  buffer beside a hold delay cell that drives an SRAM input over its slew limit; every SRAM data input held within
  90% of the view's slew limit; and every net that the extraction reads open routed again (run r32:
  ``spare_g056_low_3``, which failed sign-off's parasitics check).

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it tried
     - Result
   * - r25
     - trial placement before any RTL change
     - 53.8% starting utilization; worst -0.31 ns before the repair, -0.13 ns after; 61.7 mW at placement
   * - r26
     - first full pass on r25's netlist
     - -0.39 ns after the tree, -0.93 ns at global routing; stopped there
   * - r27
     - prefix adders, delay mapping of five stages, wider margins
     - 54.3%; every stage +0.19 ns or better at placement; -0.14 ns after the tree, -0.56 ns at global routing
   * - r28
     - slicer error sign, delay mapping of S9 and S10, register tree above two of its delay buffers
     - 54.7% starting utilization; every stage +0.29 ns or better at placement; +0.16 ns after the tree, -0.28 ns at
       global routing, +0.16 ns routed (flow's report); after three ECO rounds +0.093 ns setup and +0.037 ns hold on
       the ECO's extraction, worst in tap 4's S5 products
   * - r28, sign-off
     - the routed block of r28, final report, views and sign-off resumed in the next session
     - ``SIGNOFF FAIL``: clocks (157 ps), goals (+0.093 ns), rebuilt and record (release 1.2's views and record);
       74.54 mW on the workload; hold +0.037 ns; ``fanout-check`` (17 loads) and ``power-breakdown`` (clock tree
       14.75 mW against 13.60 mW) failed; the stage spread 1.19 ns
   * - r29
     - register tree above all of its delay buffers; routed, then the ECO of fb2b5e7 and sign-off
     - -0.25 ns at global routing; +0.290 ns routed (flow's report); sign-off ``SIGNOFF FAIL``, 28 passed, failed
       clocks (port skew 0.529 ns against 0.5 ns, two S1 registers), rebuilt and record; ``goals`` passed with
       setup +0.201 ns, hold +0.051 ns and 74.56 mW; stage spread 0.78 ns; ``fanout-check`` (17 loads, RTL from
       before f986c38) and ``power-breakdown`` (clock tree 14.72 mW against 13.60 mW) failed; ``lef-compare``
       passed
   * - r30
     - ``y`` kept apart from its Booth code
     - 54.8% starting utilization; S2 the worst stage at placement (+0.108 ns); -0.48 ns at global routing;
       routed with no violations; +0.126 ns setup and -0.002 ns hold after two ECO rounds; stopped in the third
   * - r30, ECO rounds 3 to 5
     - the ECO's hold delay cells, the buffer beside a hold delay cell, and SRAM inputs within 90% of their limit
     - +0.189, +0.207, +0.235 ns setup; hold +0.049 ns from round 3 on; the fifth round met every target
   * - r31
     - from r30's placement, three of the register tree's delay buffers kept
     - -0.087 ns after the tree, -0.758 ns at global routing, -0.07 ns routed (flow's report); -0.226 ns after its
       first ECO round; stopped
   * - r32
     - as r31, with merged gated leaves and no dummy loads; ECO again with the skew buffers (three and two) and the
       open-net step
     - clock tree estimate 8.37 mW after the tree (r31: 10.43 mW); -0.08 ns routed; ECO +0.024, +0.125, +0.139 ns;
       ``SIGNOFF FAIL``, 29 passed, failed rebuilt and record; 72.47 mW, clock tree 12.29 mW against 13.60 mW; port
       skew 0.460 ns; stage spread 0.85 ns; every own check passed
   * - r33
     - as r32, with two and one skew buffers placed after the tree
     - +0.107 ns after the tree, -0.589 ns at global routing; stopped in detailed routing
   * - r34
     - as r33, with three and two
     - +0.181 ns after the tree, -0.509 ns at global routing, +0.23 ns routed (flow's report); +0.141 ns setup and
       +0.051 ns hold after its first ECO round, with 3 slew and capacitance violations; stopped in its second
   * - r34, sign-off
     - r34's routed block at be5c69d: the ECO again with the open-net step, views and sign-off
     - ECO +0.141 and +0.160 ns; ``SIGNOFF FAIL``, 29 passed, failed rebuilt and record (release 1.2's views and
       record); every own check passed; the same final database and views as r35
   * - r35
     - the record run: one ``make signoff SIGNOFF_ARGS=--record`` at be5c69d from an empty ``build/``
     - 2 h 34 min; ``SIGNOFF FAIL``, 29 passed, failed only ``rebuilt`` (release 1.2's committed models); setup
       +0.160 ns, hold +0.050 ns, 72.64 mW; every own check passed. At c5a3065, on the same build with the release
       bars: ``SIGNOFF PASS veq: 31 passed``, ``rebuilt`` 3 of 3, ``record`` 19 of 19
   * - r36
     - the release run: one ``make release SIGNOFF_JOBS=8`` at d7d0a98 from an empty ``build/``
     - 2 h 04 min; ``SIGNOFF PASS veq: 31 passed``, ``rebuilt`` 3 of 3, ``record`` 19 of 19; every own check passed;
       every figure, and the databases from synthesis to the block after the ECO byte for byte, equal to r35's

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Before is release 1.2's base (record run r23, 137.5 MHz), and the same figures scaled to 150 MHz: power by 150 /
137.5, slack by the 0.606 ns that the period loses, as if no path changed. After is the record run r35
(``runs/r35_record_1_3.rst``), whose figures the release run r36 read again unchanged. Power is on the workload at the typical corner, by the classes of the specification's
budget (``runs/r23_base_power_breakdown.txt``, ``runs/r35_power_breakdown.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 base (r23)
     - Scaled to 150 MHz
     - Release 1.3 (r35)
     - 150 MHz budget or bar
   * - Period (ns)
     - 7.2727
     - 6.6667
     - 6.6667
     - 6.6667
   * - Worst setup, functional, slow (ns)
     - +0.179
     - -0.427
     - +0.160
     - at least +0.10
   * - Worst hold, every mode and corner (ns)
     - +0.054
     -
     - +0.050
     - at least +0.03
   * - Power, the block (mW)
     - 66.59
     - 72.64
     - 72.64
     - 76.4
   * - Clock tree buffers (mW)
     - 13.15
     - 14.34
     - 12.32
     - 13.6
   * - Clock gates (mW)
     - 0.38
     - 0.42
     - 0.43
     - 0.5
   * - Flip-flops (mW)
     - 39.37
     - 42.95
     - 43.27
     - 44.0
   * - Hold cells (mW)
     - 0.19
     - 0.21
     - 0.32
     - 0.5
   * - Other logic (mW)
     - 13.49
     - 14.71
     - 16.26
     - 17.0
   * - Stage spread (ns)
     - 0.931
     -
     - 0.873
     - within 1.8
   * - Logic cells, flip-flops
     - 38,173, 4,721
     -
     - 41,197, 4,726
     - 66,000 ceiling
   * - Cell area (um2), starting utilization
     - 794,370, not in its record
     -
     - 825,543, 54.8%
     - 54 +/- 1%
   * - ``clk`` insertion mean, slow / fast (ns)
     - 1.817 / 0.722
     -
     - 2.017 / 0.801
     - reported
   * - ``clk`` skew, slow / fast (ns)
     - 0.434 / 0.156
     -
     - 0.889 / 0.335
     - reported; port skew at most 0.5 (r35: 0.454)
   * - Clock tree buffers, hold cells
     - 1,387, 1,240
     -
     - 1,225, 1,358
     -
   * - Static drop
     - 0.123%
     -
     - 0.130%
     - at most 3%

The scaled column shows what the grade had to recover: 0.61 ns of setup, and 0.74 mW on the clock tree's row. The
tree, with its merged leaves and no dummy loads, reads 2.02 mW below its scaled figure, and other logic 1.55 mW above
its own; the delay mapping, the prefix adders and the repair at 6.6667 ns all changed that logic and were not
measured apart. The block's power equals the scaled figure. The ``clk`` skew of r35 includes the skew buffers at
the S2 and S3 gates and the register tree's three kept delay buffers, whose share was not measured apart; port skew
and clock-pin slew pass.

Checked and not checked
~~~~~~~~~~~~~~~~~~~~~~~

Checked: the lock, bench, coverage and mutants on the folded and restructured RTL (survivors 23 and 26, both
equivalent); the equivalence of the new tap and slicer with release 1.2's, each seen failing on a broken copy; the
synthesis area against 55.0% before each placement; sign-off, the views and every own check on four routed blocks at
6.6667 ns (runs r28, r29, r32 and r34), none signed off; the record run r35, one command from an empty ``build/``,
which passed every check but ``rebuilt`` (release 1.2's committed models) and every own check, and sign-off with
the release bars on the same build once the grade's views and record were committed (``SIGNOFF PASS veq: 31
passed``). The record run's build time, 2 h 34 min beside another
run for its first 1 h 50 min (review H4). Run r34's re-run ECO and run r35 gave the same final database and views byte
for byte, and r35's synthesis and placement equalled r34's. The release run r36, one ``make release`` from a fresh
clone of d7d0a98 with an empty ``build/``, alone on the machine: ``SIGNOFF PASS veq: 31 passed``, with ``rebuilt``
equal to the committed views and ``record`` equal to r35's record, and every own check passing, in 2 h 04 min (review
H4); its databases from synthesis to the block after the ECO were those of r35 byte for byte.

Not checked: with the release bars, sign-off ran 590 rules of the DRC deck in r36 and noted that the kit's extra rules
are not run for a release of over 10,000 cells; all 862 rules ran, with no marker, on the same layout in r35. The
SRAMs stay the kit's black boxes to DRC and LVS, and metal density was not checked.

Release 1.2
-----------

Release 1.2 is release 1.1's block with spare cells in its base layers, and on that base its first functional
change made in the metal masks alone, metal revision 1, which is the hand-off. The base's RTL, testbench, cases,
constraints, outline and targets are release 1.1's.

Release 1.2 is commit fe3ac01. Its record run r23 built both levels from a fresh clone with an empty ``build/``:
the base read ``SIGNOFF PASS veq: 29 passed`` and metal revision 1 ``SIGNOFF PASS veq_mr1: 31 passed``, each with every
own check passing, at 66.59 mW and 66.64 mW on the workload. Its release run r24, one ``make release SIGNOFF_JOBS=14``
in a fresh clone of fe3ac01 with an empty ``build/``, read ``SIGNOFF PASS veq: 30 passed`` and ``SIGNOFF PASS
veq_mr1: 32 passed`` with the release bars, each with every own check passing, and equalled r23 in every figure.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- **Spare cells** (commit 4d59bb4). A change found after the masks are made should not need new base layers, so
  100 spare groups now stand on a 120 um grid over the rows, outside the SRAM halos, the north channel and blockages.
  Each holds a scan flip-flop with reset, 15 gates, a ``sg13g2_buf_4``, two unconnected antenna diodes and seven tie
  cells. The mix and the pitch are derived in the specification's spare cells section. The spare flops are clocked
  from the ungated register tree and stitched into the scan chains, and the floorplan check holds the groups, their
  contents, their keep-outs, the distance from every logic cell, and the spare flops' clock and scan connections.
- **Metal revision 1** (commits 654aefe to 727ba0f). ``ID`` gets its fields (31:8 identifier, 7:4 metal revision,
  3:0 tap count), so firmware can tell the revision, and ``STATUS`` bit 13 ``output_clipped`` flags an equalized output
  at a rail. The RTL, model, testbench, case and design-description changes stand as patches in ``eco/mr1/`` that
  make applies to a copy under ``build/``. ``make mr1`` resynthesizes the patched RTL, maps the change logic of
  ``eco/mr1/delta.sv`` onto the spare types, connects the nearest free spares, routes the touched nets, mends
  antennas with spare diodes and writes the GDS. ``signoff/veq_mr1.toml`` judges it, with a ``frozen`` table against
  the base's final database.
- **Sign-off of both levels.** ``make signoff`` and ``make release`` judge the base with ``signoff/veq.toml`` and
  metal revision 1 with ``signoff/veq_mr1.toml``, and run every own check on each. The settings that both share are in
  ``signoff/veq.common.toml``. The ``rebuilt`` entries moved to metal revision 1's configuration, and the committed
  views are its own (commit 2ce4c2c). CI applies the patches and runs the patched bench.

Metal revision 1
~~~~~~~~~~~~~~~~

The change logic, mapped onto the spare types, is 59 gates and the flag's flip-flop. ``make mr1`` gave each the
nearest free spare of its type, drove one 477 um net from a spare ``sg13g2_buf_4``, and mended the one net that broke
an antenna rule after routing (the output stage's valid, which the change loads) with five spare diodes beside its
gate inputs. The flag's reset joined a copy of the core reset with room under the fanout limit, and the spare gate
that reads ``rst_n`` took it behind the port's input buffer.

.. list-table:: Spares used and left
   :header-rows: 1

   * - Cell
     - Used
     - Left
   * - ``sg13g2_inv_1``
     - 17
     - 283
   * - ``sg13g2_nand2_1``
     - 15
     - 285
   * - ``sg13g2_nor2_1``
     - 7
     - 193
   * - ``sg13g2_nand4_1``
     - 6
     - 194
   * - ``sg13g2_nor4_1``
     - 9
     - 191
   * - ``sg13g2_o21ai_1``
     - 4
     - 96
   * - ``sg13g2_a21oi_1``
     - 1
     - 99
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 0
     - 100 each
   * - ``sg13g2_sdfrbp_1``
     - 1
     - 99
   * - ``sg13g2_buf_4``
     - 1
     - 99
   * - ``sg13g2_antennanp``
     - 5
     - 195
   * - All
     - 66, in 17 groups
     - 1,934

144 nets were routed again: the 60 new nets, 48 base nets that the change reads or rewires (the output registers'
D inputs, the register-port registers, the old next state of ``core_rdata[4]`` and ``core_rdata[13]``, the resets and
``test_mode``, and the spare flop's scan link), and 36 spare tie nets that lost loads. Two tie nets lost every load
and were removed, which leaves their tie cells open. The router also moved neighbouring wires. Compared layer by
layer with the base's GDS (KLayout, XOR of each layer), the masks that changed are Metal1 (1.7 um2, the landing
pads of new Via1 cuts), Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5. Activ, GatPoly, Cont,
TopVia1, TopMetal1 and every other layer are unchanged.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r21)
     - 1.2 base (r23, r24)
     - 1.2 metal revision 1 (r23, r24)
   * - Worst setup, functional, slow (ns)
     - +0.146
     - +0.179
     - +0.177
   * - Worst setup, shift, slow (ns)
     - +1.252
     - +1.075
     - +0.709
   * - Worst hold, every mode and corner (ns)
     - +0.055
     - +0.054
     - +0.055
   * - Power on the workload (mW)
     - 65.61
     - 66.59
     - 66.64
   * - ``clk`` skew (ns)
     - 0.446 (slow, ``make integration-figures``)
     - 0.434 (sign-off)
     - 0.434 (sign-off)
   * - Stage spread (ns)
     - 1.040
     - 0.931
     - 0.951
   * - Placed cells
     - 49,850
     - 52,683
     - 52,683
   * - Static drop
     - 0.108%
     - 0.123%
     - 0.123%
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean

How it was run
~~~~~~~~~~~~~~

The record run is r23 (``runs/r23_release_1_2.rst``): a fresh clone of 4d59bb4 beside the locked limits with an empty
``build/``, which ran the flow to the base's ECO, then advanced to later commits that change no stage key of the base.
``make signoff-level LEVEL=base SIGNOFF_ARGS=--record`` judged the base at 654aefe. ``make mr1`` built metal revision
1 at 071281a, whose sign-off failed ``electrical`` (the fanout of the core reset leaf that the flag joined, and
``rst_n`` taken from its port), so the connection rule was mended (ab4f169 to 727ba0f) and ``make mr1`` reran at
727ba0f. Its views were committed (2009c33) and ``make signoff-level LEVEL=mr1 SIGNOFF_ARGS=--record`` judged it. The
run used the level targets that ``make signoff`` calls, one after the other, not one ``make signoff``.

The release run is r24 (``runs/r24_release_1_2.rst``): ``make release SIGNOFF_JOBS=14`` in a fresh clone of fe3ac01
beside the locked limits, with an empty ``build/``, run once without a stop or a later commit. It built the base from
synthesis to the post-route ECO (2 h 23 min at 8 threads), metal revision 1 (23 min) and its views (9 min), then ran
``make signoff`` with ``--release``: each level's sign-off at 14 jobs and its own checks, 17 and 22 min. It took
3 h 34 min in all. ``record`` compared both levels with r23's rows of ``runs/signoff.csv`` and ``rebuilt`` the views
with the committed ones, and both passed. The routed databases of both levels are byte for byte r23's.

Checked and not checked
~~~~~~~~~~~~~~~~~~~~~~~

Both sign-offs ran every check that applies, with ``frozen`` and ``rebuilt`` on metal revision 1, and the own checks
passed on both levels: the stage table, register fanout, the scan shift through 8 chains (677 or 678 flops in each
core chain), the reset check, the outline, the feed points and the power breakdown. The patched bench of metal
revision 1 passed its 12 runs with the ``clipflag`` test, at 100% line and branch coverage and 90% of mutants (the
survivors are release 1.1's four). The spare gates are tied in the base, so no test reads them until a change uses
them. The change logic was checked as a whole by ``equiv`` and ``rtl`` against the patched RTL; no separate proof of
``eco/mr1/delta.sv`` was run.

Open in release 1.2
~~~~~~~~~~~~~~~~~~~

- The farthest logic cells (the SRAM pin registers in the south rows of the middle band) are about 150 um from a
  spare group, beyond the plan's 120 um; the floorplan check allows 160 um.
- Layer jumps for antenna repair were left out, because ``repair_antennas -jumper_only`` on the incremental routes
  left 12,086 routing violations on a trial block. A long net of a later change can be mended only by spare diodes.
- The resynthesized netlist of metal revision 1 has 38,487 logic cells against the base's 38,173: synthesis of the
  patched RTL moves more than the change. It serves only ``equiv`` and ``rtl``; the layout holds the base's cells.
- ``frozen`` counts 2 cells removed, taken to be the two tie cells left with no net (see above).
- The weaknesses listed for release 1.1 below still stand.

Release 1.1
-----------

Release 1.1 is commit cd3e4d1. It has release 1.0's RTL, testbench, cases, constraints, outline and targets, and it
draws 65.61 mW on the sustained workload at 137.5 MHz, against 87.65 mW for release 1.0 (25.1% lower) and the
release's goal of at most 70.0 mW. The testbench and its cases are locked and equal to release 1.0's, so both
figures come from the same activity.

What changed
~~~~~~~~~~~~

- **Clock tree** (commits 957d8a6 and f05f4cc). Release 1.0's tree was ``sg13g2_buf_16`` at every level, with a
  repeater every 100 um, and its 1,461 buffers drew 34.35 mW. The tree of release 1.1 is built with
  ``sg13g2_buf_8`` at the root and every branch point, leaf clusters of 8 for the library's fanout limit and no
  forced repeater distance, and each register leaf is then sized to the smallest buffer that drives its load within
  0.2 ns at the slow corner. The derivation is in the specification's clock structure section and the trials in
  ``runs/r18_clock_tree_trials.rst``. The term-gate rewiring of ``flow/post_cts.tcl`` still runs and still finds
  delay padding above taps 2, 3 and 4.
- **Post-route ECO targets** (commit 2dc915f). The ECO repairs setup with 0.15 ns of margin to a target of 0.12 ns
  and hold with 0.05 ns to 0.04 ns, so that sign-off keeps the 0.1 ns setup and 0.03 ns hold margins that the
  release holds. Its settings moved into ``flow/eco.mk``, which the ECO's stage key reads.
- **Power breakdown** (commit caf1d1b). ``make power-breakdown`` splits sign-off's power by class and by unit and
  fails when its total or any of sign-off's groups differs by more than 2%. It is one of the own checks of ``make
  signoff``.
- **make signoff builds the views** (commit caf1d1b). Sign-off's ``rebuilt`` check reads them, so one command now
  gives the verdict from a clean checkout.
- **Power goal.** ``signoff/veq.toml`` holds ``power_mw`` at most 70.0 as a goal of the project's own
  configuration. The locked limits are unchanged.
- **README picture.** The README shows the unit picture, in which the SRAMs and the units can be read.

Flip-flops were left as they are. No flip-flop uses ``Q_N``, but ``sg13g2_sdfrbpq_1`` read the same sequential power
as ``sg13g2_sdfrbp_1`` on release 1.0's block, so the swap would only save area. The hold cells drew 0.19 mW in
release 1.0 and were not a target. Traced to the pins that they delay, 624 of the 1,103 hold cells of release 1.1
reach only SRAM inputs (data, BIST data and mask, and address pins) or the logic in front of them, 286 only scan
inputs (``SCD``, the shift mode's paths), 114 only functional ``D`` inputs, and 79 more than one kind. The flow repairs hold with the scan enable free at the slow and fast corners, and sign-off's worst hold
is at the fast corner in both modes.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Power on the workload, typical corner, by ``make power-breakdown`` on each sign-off of record (r16 for 1.0, r21
for 1.1), in mW:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 1.1
   * - Clock tree buffers and inverters
     - 34.35
     - 12.80
   * - Clock gates
     - 0.43
     - 0.38
   * - Flip-flops
     - 39.19
     - 38.80
   * - Hold cells
     - 0.19
     - 0.16
   * - Other logic
     - 13.48
     - 13.47
   * - SRAMs
     - 0.008
     - 0.008
   * - Total
     - 87.65
     - 65.61

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r16)
     - Release 1.1 (r21)
   * - Worst setup, functional: slow, typical, fast
     - +0.150, +1.864, +2.695 ns
     - +0.146, +1.959, +2.741 ns
   * - Worst setup, scan shift: slow, typical, fast
     - +1.097, +3.605, +4.992 ns
     - +1.252, +3.690, +5.039 ns
   * - Worst hold, functional: slow, typical, fast
     - +0.153, +0.091, +0.033 ns
     - +0.196, +0.114, +0.055 ns
   * - Worst hold, scan shift: slow, typical, fast
     - +0.159, +0.091, +0.033 ns
     - +0.218, +0.124, +0.061 ns
   * - Clock tree buffers (driving clock nets)
     - 1,461 ``sg13g2_buf_16``
     - 1,361: 946 ``sg13g2_buf_2``, 40 ``sg13g2_buf_4``, 375 ``sg13g2_buf_8``
   * - Tree builder's dummy loads
     - 255, 0.57 mW
     - 233, 0.33 mW
   * - ``clk`` insertion delay, mean: slow, fast
     - 1.985, 0.856 ns
     - 1.814, 0.718 ns
   * - ``clk`` skew: slow, fast
     - 0.350, 0.166 ns
     - 0.446, 0.174 ns
   * - Hold cells
     - 1,199
     - 1,103
   * - Stage slack spread
     - 1.063 ns
     - 1.040 ns
   * - Static drop, ``VDD`` and ``VSS``
     - 0.146%, 0.157%
     - 0.103%, 0.108%
   * - Standard-cell area
     - 813,562 um2
     - 763,050 um2
   * - Die area
     - 1,707,552 um2
     - 1,707,552 um2
   * - DRC, LVS
     - 0, clean
     - 0, clean

How it was run
~~~~~~~~~~~~~~

The sign-off of record is run r21. A fresh clone of f05f4cc was placed beside the locked limits with an empty
``build/``, and the flow ran from synthesis through the routed block. Its first ECO round, with release 1.0's
targets, stopped at +0.088 ns setup, so the run was stopped there and the clone advanced to 2dc915f, which changes
only the ECO's settings. make reran the ECO and every step after it, since only the ECO's stage key had changed,
and ``make signoff SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` built the views and ran sign-off. That sign-off failed only
``rebuilt``, because the committed timing models were still release 1.0's. The models that r21 had built were
committed (dea9a2c), the clone advanced to it, and the same command ran again: it reran no flow stage, and its
verdict was ``SIGNOFF PASS veq: 30 passed; not applicable: frozen, levels, faults, record``, with every own check
passing. Its figures are in ``runs/signoff.csv`` (commit cd3e4d1).

The release run is r22: a second fresh clone of f05f4cc beside the locked limits, with an empty ``build/``. Its
flow gave the same stage databases as r21's through routing (the same hashes), it was stopped in its first ECO round
and advanced to 2dc915f as r21 was, and its ECO gave the same database as r21's. Once r21's record was committed it
was advanced to cd3e4d1, which adds the timing models, the record and documents, and ``make release
SIGNOFF_JOBS=14`` reran no flow stage and ran ``signoff run signoff/veq.toml --release``, which allows nothing open
and compares the figures with r21's record, and every own check. Its verdict was ``SIGNOFF PASS veq: 31 passed; not applicable: frozen, levels, faults``, with the release bars applied, the record check passing against r21 (19 of 19 figures) and every own check passing.

Checked and not checked
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off of r21 ran every check that applies to a block, as for release 1.0, with the power goal added. The own
checks passed on r21: the stage table (spread 1.040 ns, ``runs/r21_stage_slack.txt``), register fanout (0 datapath registers over 16, ``runs/r21_register_fanout.txt``), the scan shift through 8 chains, the reset check (6 of 6 outputs known), the outline, the feed points, and the power breakdown (65.614 mW against sign-off's 65.615 mW, ``runs/r21_power_breakdown.txt``). What release 1.0 left unchecked is still unchecked (see below). The power figure
rests on activity without cell delays, so glitch power is left out, as before.

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

- The clone sets hold 504 registers more than the fanout rule needs (``ceil(loads / 16)`` copies a set), 360 of
  them in the coefficient sets, which the RTL copies once per multiply. At about 8 uW each that is roughly 4 mW on
  the workload. Fewer copies would change the RTL, which this release leaves as it is.
- The gated nets are built as H-trees below their gates, without clustering, so they hold more levels and buffers
  than their 20 to 132 sinks need.
- The tree builder's dummy loads (233 cells, 0.33 mW) are kept.
- ``clock_tree_synthesis -delay_buffer_derate`` is dropped without a message by the command's own Tcl, and
  ``set_cts_config -delay_buffer_derate`` changed nothing in the trials.
- Sign-off's ``rtl`` check rests 23 of 16,012 compare points on 20,000 random cycles rather than a proof, against 17
  in release 1.0.
- The weaknesses listed for release 1.0 below still stand, with tap 1's term gate as the update path of the worst
  setup slack: its error sign launches from the term gate's branch and its coefficients capture at +0.146 ns in r21.

Release 1.0
-----------

Release 1.0 is commit c382462. Its design, flow and views are those of commit d540dbe; c382462 adds the record of
run r16 and a change to the ``release`` make target, which builds no stage.

The sign-off of record is run r16: a fresh clone of d540dbe placed beside the locked limits, with an empty
``build/``, in which the flow ran from synthesis through the post-route ECO, ``make views`` built the hand-off views,
and ``make signoff SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` ran ``signoff run signoff/veq.toml --record`` and every own
check. Its verdict was ``SIGNOFF PASS veq: 30 passed; not applicable: frozen, levels, faults, record``, and every own
check passed. Its figures are in ``runs/signoff.csv`` and its record in ``runs/r13_r16_closure_and_release.rst``.

The release run is r17: ``make release SIGNOFF_JOBS=14`` in a fresh clone of c382462 beside the locked limits. Its
``build/`` was a copy of r16's, not an empty one, for lack of time: make rebuilt the views and reran no flow stage,
since every stage's inputs are the same files (stage keys are content hashes), and then ran ``signoff run
signoff/veq.toml --release``, which allows nothing open and compares the figures with r16's record, and every own
check. Its verdict was ``SIGNOFF PASS veq: 31 passed; not applicable: frozen, levels, faults``, with the release bars applied and the record check passing against r16. r16 showed the flow repeating the development runs r14 and r15 exactly
(the same stage databases, netlist and views), but a release rebuilt from an empty ``build/`` was not run.

Delivered
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - Specification, interface and design review
     - ``doc/specification.rst``, ``doc/interface.rst``, ``doc/design_review.rst``
   * - Integration guide: outline, pins, supplies and the assumed top grid, clocks, port budgets, resets, scan, BIST
       port, power, measured figures, hand-off views
     - ``doc/integration.rst``
   * - RTL, one module per file
     - ``rtl/``
   * - Reference model, case generator, cases and the self-checking testbench
     - ``model/``, ``tests/``, ``tb/``
   * - Constraints of the functional and scan-shift modes
     - ``constraints/veq.sdc``
   * - Flow from synthesis to the post-route ECO, and the project's own checks
     - ``Makefile``, ``flow/``, ``scripts/``
   * - Abstract and the slow and fast timing models, as committed views
     - ``views/veq.lef``, ``views/veq_slow_1p08V_125C.lib``, ``views/veq_fast_1p32V_m40C.lib``
   * - GDS, netlists with and without supply pins, the typical timing model, SPEF at each corner, each mode's
       constraints as signed off, pin orders
     - built by ``make views`` into ``build/veq/views/``
   * - West and east pin orders
     - ``pins/``
   * - Sign-off configuration, locked limits and the run's figures
     - ``signoff/``, ``runs/signoff.csv``

Checked
~~~~~~~

Sign-off of run r16 ran every check that applies to a block:

- Function: the testbench against the reference model in 12 runs (16 of 16 items) on the RTL and on the netlists,
  coverage 100% of 961 lines and 276 branches, mutants 27 of 30 (all) and 19 of 20 (control) caught.
- Equivalence of RTL, synthesis and final netlists, clock-domain crossings, structure and size (38,173 logic cells,
  4,721 flip-flops).
- Setup and hold in the functional and scan-shift modes at the slow, typical and fast corners, with sign-off's own
  extraction and 5% on-chip variation: worst setup +0.150 ns (functional, slow), worst hold +0.033 ns (fast). Port
  budgets, clock skew at port registers (0.182 ns at most, slow), clock slew, slew, capacitance and fanout (0 pins
  over), port buffers.
- Placement, routing, antennas inside the block, the supply grid, static drop at the 216 crossings of the assumed
  TopMetal2 grid (0.146% VDD, 0.157% VSS), power on the workload (87.65 mW), DRC (0 of 862 KLayout rules), LVS
  clean, die area 1,707,552 um2 against the goal of 1,707,600.
- The committed abstract and the slow and fast timing models against the ones just built (``rebuilt``), and the lock.

The project's own checks on the same run:

- ``scripts/stage_slack.tcl``: spread 1.063 ns from forward S10 (+1.212 ns) to update S11 (+0.150 ns), within 1.8 ns
  (``runs/r16_stage_slack.txt``).
- ``scripts/register_fanout.tcl``: no datapath register over 16 loads; 448 clone sets, 1,311 registers
  (``runs/r16_register_fanout.txt``).
- ``scripts/scan_check.py`` (8 chains shift), ``scripts/reset_check.sh`` (6 of 6 control outputs known after reset),
  ``scripts/check_outline.py`` (1848.00 x 924.00 um, no TopMetal2 or TopVia2), ``scripts/power_sources.py`` (216
  feed points per net match the routed DEF), and ``scripts/check_views.py`` in ``make views``.

Not checked
~~~~~~~~~~~

- Timing across the block's boundary with the top level's own tree, drivers and loads, and flat timing of the modem
  with both instances.
- Capture in test mode, ATPG patterns and fault coverage.
- The top level's TopMetal2 grid itself, its drop from the pads to the crossings, dynamic drop, and current density
  (sign-off writes the current of every supply segment but does not judge it).
- Metal density: sign-off's DRC notes that density was not checked. The SRAMs are the kit's and are black boxes to
  DRC and LVS.
- Antennas on nets that cross the block edge, since the abstract carries no antenna data (see the integration guide).
- The timing models at the typical corner are built but not committed, and not compared by sign-off.
- Equivalence of the netlists was compared with ``scan_en`` and ``test_mode`` at 0, so the scan outputs were not
  compared; the scan shift through every chain is checked by ``scripts/scan_check.py`` instead. Sign-off's ``rtl``
  check notes that 17 of 16,012 compare points rest on 20,000 random cycles rather than a proof.
- Crossings in scan shift were not searched, and the crossing check judges structure only: Gray coding, pulse widths
  and the data's stability are left to the bench.
- Power comes from activity without cell delays, so glitch power is left out.

Listed weaknesses
~~~~~~~~~~~~~~~~~

These are not failures of a check; each is also listed in the README.

- Four mutants survive: 1, 23 and 26 of the whole-design draw and 104 of the control draw. ``tests/test_mutant_
  equivalence.py`` shows 1, 23 and 26 equivalent exhaustively at the function level, and 104 in part, the rest of its
  argument being a reading of the RTL.
- The switch state and the waiting flag take the core reset synchronously, so a reset pulse in test mode with the
  clocks stopped does not clear them. The bench does not read STATUS after such a pulse alone.
- ``base_kernel`` in the case generator was written for three linear taps, so at two the fifth-order tap of the
  older cases gets a near-zero coefficient. The tap sweep and the fifth-order ring section of ``bringup`` cover every
  tap.
- Tap 1's term gate had no delay padding to remove, so its error signs launch 0.049 ns after its coefficients capture
  (run r14, after the tree). Its update path is the block's worst setup path, at +0.150 ns in run r16.
