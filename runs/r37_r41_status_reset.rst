Runs r37 to r41: the block with the sticky STATUS bits on the bank reset
========================================================================

A ``STATUS`` read that met the assertion of the core reset could return a word that never existed: the register
core takes a request only while the bank reset is inactive, and the bank reset asserts two ``clk`` edges after
``rst_n`` falls, while ``bank_error``, ``short_notice`` and ``output_clipped`` were cleared by the core reset at
once. A read taken in those two edges returned the three bits reset and every other field unreset. The locked
testbench's ``regreset`` run now ends with the phase "core reset across a STATUS read", which sweeps the core reset
over every ``clk`` offset of a ``STATUS`` read. On the RTL of release 1.3 it failed on both seeds:

.. code-block:: text

   fail run/test=regreset: ... STATUS read with a core reset at offset 10: request 703703.0 ns, ack 703780.5 ns,
     reset 703721.3 ns; read 000c1000, expected 000c1002 from before the reset or 0 from after it
   fail run/test=regreset,seed=2: ... at offset 9: ... read 000f1000, expected 000f1002 ...

Commit 3521a6b puts the three bits on the bank reset, synchronously, like the rest of ``STATUS`` and ``CTRL``. With
it, ``signoff run signoff/veq.toml --only lock,design,bench,coverage,mutants`` passed every item (bench 16 of 16;
the sweep read the old word 22 times and zero 9 times on seed 1, 21 and 10 on seed 2; mutants with the same two
equivalent survivors, 23 and 26). The change moves the netlist and so the placement, and the runs below lay the
block out again.

Run r37: the flow unchanged
---------------------------

A fresh clone of 3521a6b, with ``build/`` linked to an empty cache folder, ran ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` from 05:13. A second clone of the same commit ran ``make eco`` beside it at
the same time; its databases were byte for byte r37's up to the tree (``1_2_yosys.v`` to ``4_cts.odb``, SHA-256),
and its global routing printed the same log, DEF and route guides, though its ``5_1_grt.odb`` differed in bytes.
That clone then became run r38.

Synthesis gave 41,277 logic cells. The repair at global routing ended at -0.679 ns (release 1.3's record run:
-0.509 ns), detailed routing with no violations, and the flow's report of the routed block read +0.050 ns setup.
The ECO's own extraction read -0.065 ns before its first round and -0.075 ns after it: every failing endpoint was
an S2 register of the basis generator (``m2_s2``, ``m2_code_s2``), launched from the S1 port registers through the
squaring, rounding and Booth logic, and the round's repair changed none of them
(``runs/r37_eco_round1_paths.txt``). On the worst path the launch clock arrived at 1.936 ns, the capture clock at
1.991 ns through the three skew buffers of the S2 gate (0.146, 0.093 and 0.089 ns), and the logic took 5.720 ns.
The run was stopped in its second ECO round.

Runs r38 to r40: the skew buffers at the S2 and S3 gates
--------------------------------------------------------

Each of these runs took r37's placement (byte for byte the same ``3_place.odb``) and built the tree again with
other counts of skew buffers ahead of the basis generator's S2 and S3 gates (``VEQ_LATE_CLOCK_GATES``). The tree's
databases were timed at the slow corner with placement parasitics and the clocks propagated
(``runs/r37_r40_tree_stage_slack.txt``, which says how):

.. list-table::
   :header-rows: 1

   * - Run
     - S2 and S3 gates
     - S2 (ns)
     - S3 (ns)
     - S4 (ns)
     - Global routing, end of repair (ns)
     - Outcome
   * - r37
     - 3 and 2
     - +0.020
     - +0.314
     - +0.426
     - -0.679
     - ECO -0.075 ns; stopped
   * - r38
     - 4 and 3
     - +0.099
     - +0.454
     - +0.212
     - -0.610
     - stopped in detailed routing
   * - r40
     - 5 and 3
     - +0.192
     - +0.344
     - +0.212
     - -0.547
     - stopped after global routing
   * - r39
     - 6 and 4
     - +0.245
     - +0.390
     - +0.149
     - -0.440
     - carried on

Six and four gave the best global routing, with S4 (``g_tap[4].operand_i_s4``) its worst endpoint, and were
committed in 41bdc44. Run r39 carried on in its clone: detailed routing ended with no violations; the ECO's
extraction read +0.142 ns in functional mode before its first round (scan enable held low); the rounds read
+0.158 ns setup and +0.044 ns hold with 3 slew and capacitance violations, then +0.146 ns and +0.048 ns with none,
meeting their targets. Its sign-off and own checks (``make signoff SIGNOFF_JOBS=8``, with release 1.3's views and
record) failed ``rebuilt`` and ``record`` as expected against release 1.3's files, and ``fanout-check``.

Run r41: the record run
-----------------------

A fresh clone of b39ef72 (the RTL of 3521a6b, the skew buffers of 41bdc44), with ``build/`` linked to an empty
cache folder, ran one command from 07:15:51 to 09:56:20 (2 h 40 min 28 s by ``/usr/bin/time``):

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8

For its first hour and a half it shared the machine's 15 cores with run r39 (8 threads each). Its databases from
synthesis to the block after the ECO are byte for byte those of r39 and, up to the placement, of r37 (SHA-256),
except the global-route database, which differs in bytes between r39 and r41 while the routed databases that
follow it are equal.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis and scan flops
     - 2 min
   * - Floorplan, macros, pins, taps and grid
     - 2 min
   * - Placement, spares, scan stitching and its setup repair
     - 16 min
   * - Clock tree, skew buffers and the tree's repair
     - 6 min
   * - Global routing with repair and antenna diodes
     - 14 min
   * - Detailed routing
     - 36 min
   * - Fill, final report and GDS of the routed block
     - 5 min
   * - ECO, two rounds, final report and GDS
     - 43 min
   * - Views
     - 4 min
   * - Sign-off
     - 30 min (DRC the longest, 30 min)
   * - Own checks
     - 3 min

The ECO's rounds read as r39's: +0.158 ns setup, +0.044 ns hold and 3 slew and capacitance violations after the
first, +0.146 ns and +0.048 ns with none after the second.

Sign-off
~~~~~~~~

.. code-block:: text

   SIGNOFF FAIL veq (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

``rebuilt`` failed on the two timing models only, since the committed ones were release 1.3's (1,679 and 1,606
entries differ); the abstract passed. ``record`` wrote the run's figures to ``runs/signoff.csv``. Of the own checks,
``fanout-check`` failed and every other passed (``runs/r41_signoff.txt``).

``fanout-check`` found two datapath register bits with 17 loads against the specification's 16
(``runs/r41_register_fanout.txt``): ``u_datapath.u_basis.m2_code_s2[3]``, whose loads are 17 gates of the m4
multiplier's partial products, and ``u_datapath.g_tap[1].u_tap.accumulator_i[13]``, 17 gates of tap 1's update
and saturation logic. Both counts stand already in the placed database, so they come from synthesis: the small RTL
change moved ABC's mapping, and in release 1.3's record run the ``m2_code_s2`` set had at most 14 loads a bit. The
block is therefore not signed off; the miss stands in ``signoff/pending``.

After the run, the views and the record were committed in b34ef34. ``signoff run signoff/veq.toml -D work=build/veq
-D routed=eco --only lock,rebuilt`` on r41's build at that commit read ``PASS rebuilt 3 of 3 items passed`` and
``PASS lock 3 of 3 items passed`` (``SIGNOFF PARTIAL``, since the other items were left out).

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r35)
     - r41
   * - Worst setup, functional, slow / typical / fast (ns)
     - +0.160 / +1.607 / +2.308
     - +0.146 / +1.683 / +2.365
   * - Worst setup, shift, slow / typical / fast (ns)
     - +0.602 / +3.064 / +4.442
     - +1.329 / +3.479 / +4.647
   * - Worst hold, functional, slow / typical / fast (ns)
     - +0.147 / +0.090 / +0.050
     - +0.196 / +0.107 / +0.048
   * - Worst hold, shift, slow / typical / fast (ns)
     - +0.169 / +0.090 / +0.050
     - +0.223 / +0.125 / +0.057
   * - Power on the workload (mW)
     - 72.64
     - 72.71
   * - ``clk`` insertion mean, slow (ns)
     - 2.017
     - 1.860
   * - ``clk`` skew, slow (ns)
     - 0.889
     - 0.850
   * - Port skew, ``clk``, slow (ns, limit 0.5)
     - 0.454
     - 0.256
   * - Clock-pin slew, typical (ps, limit 150)
     - 135.8
     - 144.0
   * - Stage spread (ns)
     - 0.873 (S10 +1.033, S2 +0.160)
     - 0.743 (S10 +0.910, S3 +0.167)
   * - Logic cells, flip-flops
     - 41,197, 4,726
     - 41,277, 4,726
   * - Placed cells, cell area
     - 56,154, 825,543 um2
     - 55,810, 818,547 um2
   * - Static drop
     - 0.130%
     - 0.162%
   * - Wire length
     - 2.806 m
     - 2.793 m
   * - DRC, LVS, electrical
     - 0, clean, 0
     - 0, clean, 0

By class (``runs/r41_power_breakdown.txt``), against the 150 MHz budget: clock tree 12.689 of 13.6 mW, clock gates
0.423 of 0.5, flip-flops 43.320 of 44.0, hold cells 0.227 of 0.5, other logic 16.011 of 17.0, SRAMs 0.009 of 0.1;
the block 72.678 mW (sign-off 72.709 mW). The stage table (``runs/r41_stage_slack.txt``) reads S3 worst at
+0.167 ns, then S4 +0.196 and S9 +0.242; S2, which the skew buffers moved, reads +0.265 ns.

Not checked
-----------

The stage tables of runs r37 to r40 come from a scratch copy of the stage script, outside the repository. The
sign-off of r39 ran with release 1.3's views and record and was read only for its verdicts and figures, which equal
r41's. No release run (``make release`` from a fresh clone of the record's commit) was made, since the block is not
signed off.
