Run r25: trial placement of the 150 MHz grade
=============================================

Run r25 synthesized and placed the folded RTL at a core period of 6.6667 ns before any RTL change, with ``make
place`` (RTL and constraints of 96481c8, synthesis mapped for area as in release 1.2). The placement repair was then
run again with the rebuffer-chain fix of 134e8b4. Timing was read with ``make placed-stages`` at the slow corner
alone, with scan flops, clock gates, OCV derates and the 0.22 ns setup uncertainty in, on placement parasitics and
ideal clocks. Power was estimated with ``make placed-power``.

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 base (r24)
     - r25
   * - Logic cells, without ABC buffers and ties
     - 38,173
     - 38,490
   * - Flip-flops
     - 4,721
     - 4,722
   * - ABC buffers, removed at the floorplan
     - 9,244
     - 39,580
   * - Starting utilization
     - 53.7%
     - 53.8%

The 317 extra logic cells and the one flop are the folded ``output_clipped`` flag and its read path. The floorplan
log reads 683,062 um2 of cells (27,078 um2 of them the ties that scan flops split off) and 201,957 um2 of SRAMs in a
core of 1827.84 x 899.64 um. Up to the 55.0% that the floorplan check allows, 19,700 um2 remain for faster mapping.

Mapping for delay was tried in synthesis alone, and changed nothing. The ABC script of the flow maps with ``map -B
0.9`` and no required time, and a copy with ``map -D`` at 5,000, 4,000 and 3,000 ps gave the same netlist bit for bit.
ABC's ``stime -p`` shows why: its worst path in the flat netlist starts at ``test_mode``, crosses a reset select with
45 loads and a synchronous-reset gate with 29, and reads 5,837 ps. ABC relaxes an unreachable required time to its
own worst path, so every other path keeps its area mapping. Mapping each module by itself (``read_slang
--keep-hierarchy``) gives each unit its own required time, but adds 164 flip-flops that flat synthesis merges across
module boundaries, and was not taken further in this run.

Stage table
-----------

Before the setup repair (``3_5_place_dp``) the worst slack was -0.31 ns and the total -24.7 ns. After it
(``3_place``) they were -0.13 ns and -2.3 ns. Full tables: ``runs/r25_detailed_placement_stage_slack.txt`` and
``runs/r25_placed_stage_slack.txt``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before repair (ns)
     - After repair (ns)
     - Worst register after repair
   * - S1
     - 2.173
     - 2.170
     - ``frame_start_s1``
   * - S2
     - -0.307
     - -0.132
     - ``u_basis.m2_code_s2[2]``
   * - S3
     - -0.254
     - 0.170
     - ``u_basis.m4_s3[3]``
   * - S4
     - -0.157
     - 0.140
     - ``g_tap[4].operand_q_s4[0]``
   * - S5
     - 0.011
     - 0.134
     - ``g_tap[0].product_iq_s5[22]``
   * - S6
     - 0.110
     - 0.192
     - ``u_sum.pair_q_s6[15]``
   * - S7
     - 0.053
     - 0.209
     - ``u_slicer.y_code_q_s7[11]``
   * - S8
     - -0.079
     - 0.222
     - ``u_slicer.scaled_i_s8[15]``
   * - S9
     - 0.094
     - 0.157
     - ``u_slicer.above_i_s9[8]``
   * - S10 forward
     - 1.155
     - 1.153
     - ``out_dec_q[1]``
   * - S10 update
     - 0.076
     - 0.166
     - ``g_tap[2].error_for_q_s10[1]``
   * - S11
     - -0.262
     - 0.147
     - ``g_tap[1].coefficient_i[5]``

The spread is 1.285 ns from S10 forward to S2, within 1.8 ns. The repair works to a 0.15 ns margin, so after it
the stages sit at about +0.15 ns and the table shows where sizing ran out: S2 (the ``m2`` square, its rounding and
its Booth code) and S11. Placed timing at the slow corner is within about 2% of the period.

Before the repair, the worst S11 path runs from ``g_tap[3].error_for_i_s10[1]`` to ``g_tap[3].coefficient_i[37]``
through 31 cells at -0.262 ns, the shape of release 1.2's worst path: the term select, the accumulator's add, the
saturation to 12 bits, the swap select and the Booth encoder.

The first repair of this run left tap 1's ``product_qi_s5[6]`` at -0.623 ns behind 37 ``rebuffer`` cells in series,
4.3 ns of the path, the repair fault that the tree stage already mends. The placement repair now removes the chains
(123 buffers here) and repairs again without buffering moves, which took S5 to +0.134 ns.

Power at placement
------------------

The estimate uses the workload that sign-off simulated on the placed netlist, at the typical corner, with no clock
tree. It reads 61.71 mW, with 0.80 mW more on the clock port nets. ``runs/r25_placed_power_breakdown.txt`` has the
table by unit.

.. list-table::
   :header-rows: 1

   * - Class
     - r25 placed (mW)
     - Release 1.2 base routed, at 150 MHz (mW)
     - Budget (mW)
   * - clock tree buffers and inverters
     - not built
     - 14.34
     - 13.6
   * - clock gates
     - 2.13
     - 0.42
     - 0.5
   * - flip-flops
     - 44.16
     - 42.95
     - 44.0
   * - hold cells
     - 0.00 (503 cells)
     - 0.21
     - 0.5
   * - other logic
     - 15.40
     - 14.71
     - 17.0
   * - SRAMs
     - 0.01
     - 0.01
     - 0.1
   * - total
     - 61.71
     - 72.64
     - 76.4

The release 1.2 column is run r23's base breakdown scaled by 150/137.5. At placement the clock gates drive every
register clock pin of their branch as one net, so their row holds what the tree's gated branches will draw, and the
flip-flops see ideal clock edges. Other logic is 0.7 mW above release 1.2's at 150 MHz, the repair's upsizing.

Other findings
--------------

The testbench's register requests failed in the ``bistport+clipflag`` run at 6.6667 ns, because the clocks stand at
3 to 1 within 0.001 ns and the bench found no ``cfg_clk`` edge 1 ns clear of ``clk`` (see the specification, Clocks
and modes). The bench now runs ``clk`` at 6.65 ns, and bench, coverage and mutants pass.

Not run: clock tree, routing and sign-off, which the first full pass covers.
