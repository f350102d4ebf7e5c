Run r23: spare cells and metal revision 1
=========================================

Run r23 is the record run of release 1.2. A fresh clone of commit 4d59bb4 was placed beside the locked limits with
an empty ``build/``, and ``make eco`` ran the flow from synthesis to the post-route ECO, now with 100 spare groups
placed after global placement. The clone was then advanced to later commits that change no stage key of the base,
and the base was judged with ``make signoff-level LEVEL=base SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``. Metal revision 1
was built on the base's final database with ``make mr1`` at 727ba0f, its views were built with ``make views`` and
committed (2009c33), and it was judged with ``make signoff-level LEVEL=mr1 SIGNOFF_ARGS=--record SIGNOFF_JOBS=14``.

Base
----

The flow ran in 2 h 38 min (8 threads). The ECO took two rounds: the first read +0.057 ns setup against the target
of 0.12 ns, the second +0.179 ns and +0.054 ns hold. The base's sign-off read ``SIGNOFF PASS veq: 29 passed;
not applicable: frozen, rebuilt, levels, faults, record`` at commit 654aefe, and every own check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r21)
     - Release 1.2 base (r23)
   * - Worst setup, functional, slow / typical / fast (ns)
     - +0.146 / +1.959 / +2.741
     - +0.179 / +1.853 / +2.699
   * - Worst setup, shift, slow / typical / fast (ns)
     - +1.252 / +3.690 / +5.039
     - +1.075 / +3.591 / +4.985
   * - Worst hold, functional, slow / typical / fast (ns)
     - +0.196 / +0.114 / +0.055
     - +0.186 / +0.116 / +0.054
   * - Worst hold, shift, slow / typical / fast (ns)
     - +0.218 / +0.124 / +0.061
     - +0.186 / +0.116 / +0.054
   * - Power on the workload (mW)
     - 65.61
     - 66.59
   * - ``clk`` insertion, mean at slow / fast (ns)
     - 1.814 / 0.718
     - 1.817 / 0.722
   * - Clock skew, sign-off (ns)
     - 0.446 (slow, ``make integration-figures``)
     - 0.434 (sign-off's ``clock_skew_ns``)
   * - Stage spread (ns)
     - 1.040
     - 0.931
   * - Placed cells, cell area
     - 49,850, 763,050 um2
     - 52,683, 794,370 um2
   * - Hold cells
     - 1,103
     - 1,240
   * - Clock tree buffers (``buf_2``, ``buf_4``, ``buf_8``), dummy loads
     - 1,361 (946, 40, 375), 233
     - 1,387 (944, 58, 385), 190
   * - Static drop
     - 0.108%
     - 0.123%

The spares are 100 groups of 27 cells (2,700 cells, 29,212 um2, 4.1% of the standard-cell area at global placement).
The 100 spare flops add 100 clock sinks, and the tree grew by 26 buffers. The block has 137 more hold cells than
release 1.1's. On the trial block below, 79 of the 112 hold buffers that the clock-tree stage added beyond release
1.1's sat on the spare flops' scan links; r23's hold cells were not traced. The power goal holds with 3.4 mW to
spare. The stage table, clone list and
power breakdown are ``runs/r23_base_stage_slack.txt``, ``runs/r23_base_register_fanout.txt`` and
``runs/r23_base_power_breakdown.txt``.

Metal revision 1
----------------

``make mr1`` resynthesized the patched RTL (4,722 flip-flops, one more than the base), mapped the change logic of
``eco/mr1/delta.sv`` onto the spare types (59 gates: 17 ``inv_1``, 15 ``nand2_1``, 7 ``nor2_1``, 6 ``nand4_1``, 9
``nor4_1``, 4 ``o21ai_1``, one ``a21oi_1``), and connected the nearest free spares. The flag took the spare flop of
group 77, and one net of 477 um took a spare ``sg13g2_buf_4``. Detailed routing of the 144 touched nets went from 679
violations to 0 in three passes. One net (the output stage's valid, which the change loads) broke an antenna rule
after routing, and five spare diodes beside its gate inputs mended it in one round. 66 spares were used in 17
groups; of the 2,000 spare flops, gates, buffers and diodes, 1,934 are left.

Metal revision 1 was judged at commit 2009c33, whose committed views are those that ``make views`` built from it.
Its sign-off read ``SIGNOFF PASS veq_mr1: 31 passed; not applicable: levels, faults, record``, and every own check
passed on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (r23)
     - Metal revision 1 (r23)
   * - Worst setup, functional, slow / typical / fast (ns)
     - +0.179 / +1.853 / +2.699
     - +0.177 / +1.852 / +2.699
   * - Worst setup, shift, slow / typical / fast (ns)
     - +1.075 / +3.591 / +4.985
     - +0.709 / +3.390 / +4.870
   * - Worst hold, functional and shift, slow / typical / fast (ns)
     - +0.186 / +0.116 / +0.054
     - +0.189 / +0.118 / +0.055
   * - Power on the workload (mW)
     - 66.59
     - 66.64
   * - ``clk`` insertion mean at slow / fast, sign-off's clock skew (ns)
     - 1.817 / 0.722, 0.434
     - 1.817 / 0.722, 0.434
   * - Stage spread (ns)
     - 0.931
     - 0.951
   * - Static drop
     - 0.123%
     - 0.123%
   * - Logic cells in the netlist that ``equiv`` compares
     - 38,173
     - 38,487 (the resynthesized patched RTL)

``frozen`` passed its six items (ports, base layers, clock tree, pins, pin order, outline) and counted 0 cells added,
2 removed, 0 resized, 0 moved and 247 nets rerouted. The instance lists of the start and final databases that the
check wrote are identical, so the two cells counted as removed are taken to be the two tie cells that the change left
with no net; they stay in the layout. Of the 247 nets, 144 had their pins changed by the change and the rest are
neighbours that the router moved. The worst shift setup fell from +1.075 ns to +0.709 ns, on a path through the new
logic timed at the shift clock; functional setup and every hold are within 3 ps of the base. The stage table, clone
list and power breakdown are ``runs/r23_mr1_stage_slack.txt``, ``runs/r23_mr1_register_fanout.txt`` and
``runs/r23_mr1_power_breakdown.txt``. ``runs/signoff.csv`` holds the record of both levels.

Trials on a trial block
-----------------------

The ECO script was tried on a trial block: release 1.1's flow with the first spare mix (20 cells a group, no buffer),
routed and taken through its first ECO round. Each attempt below ran the whole change and its detailed routing.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Cause and fix
   * - Router opened after the edits, fillers in place
     - tie nets whose only pin was left stopped the router (DRT-0222)
     - such tie nets are removed and their tie cells left open
   * - Same, tie nets removed
     - 4,357 violations in the first two passes, then DRT-1231 on a pin of a touched net
     - the router was opened after the edits, so it kept the old guides of the touched nets; it is now opened first
   * - Router opened first, ``repair_antennas -jumper_only``
     - 12,086 violations after the first pass
     - the jumper step is left out
   * - Router opened first, no jumpers
     - 701 violations after the first pass (stopped there on purpose)
     - the setting used in r23, where the count fell to 0

The fillers are taken out for routing and put back under their names and places in every attempt after the first.
That made no difference on the trial block, but it keeps the router's view the same as when the base was routed.

The first ``make mr1`` of r23 (commit 071281a) routed clean, but its sign-off failed ``electrical``: the core reset
leaf that the flag's reset joined then drove 9 loads against the fanout limit of 8, and a spare gate took ``rst_n``
straight from its port. Each connection to a base signal now takes the nearest net of that signal's buffer tree with
room for a load (commits ab4f169, 286fe2b and 727ba0f), and ``make mr1`` reran on the same base.

Not checked
-----------

What release 1.1 left unchecked is still unchecked. The spare gates' inputs are tied low and their outputs are open,
so no test or check reads them in the base. The change logic was checked only as a whole, by sign-off's ``equiv`` and
``rtl`` against the patched RTL and by the patched bench; no separate proof of ``eco/mr1/delta.sv`` against the RTL
difference was run.
