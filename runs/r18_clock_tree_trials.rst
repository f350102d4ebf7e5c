Run r18: clock-tree trials for release 1.1
==========================================

Release 1.0 drew 87.65 mW on the workload (run r16), and the power breakdown put 34.35 mW of it in the clock tree's
buffers and inverters and 39.19 mW in the flip-flops. The tree log of r16 reads::

    [INFO CTS-0050] Root buffer is sg13g2_buf_16.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
    [INFO CTS-0052] The following clock buffers will be used for CTS:
                        sg13g2_buf_16

Its 1,461 buffers drove 4,721 flip-flops, 4 SRAMs and 61 clock gates. Only the ungated ``clk_regs`` net (998 sinks)
was clustered into leaves of 8. The 61 gated nets, of 20 to 132 sinks each, were built as H-trees without
clustering, so 799 of the 966 leaf buffers drove 4.7 flip-flops on average, and ``CTS_BUF_DISTANCE = 100`` put a
repeater every 100 um. The deepest register path ran through 13 buffers before its leaf.

The flip-flops were read as well. No flip-flop uses ``Q_N``, but a trial that swapped every ``sg13g2_sdfrbp_1``
for ``sg13g2_sdfrbpq_1`` on r16's block read the same sequential power to four digits (39.2 mW), since the clock
pin's internal energy is the same in both cells. That swap would only save area, so it was not made.

Method
------

Every trial reran the clock tree on r16's placement (its stages through ``3_6_place_repair_timing``, inputs
unchanged), copied into a folder of its own, at 4 threads. The figures are read on the tree stage's database with
placement parasitics at the slow corner in functional mode with ``scan_en`` held low, and power at the typical corner
with r16's workload activity. The same reading of r16's own tree stage gives 91.2 mW, against sign-off's 87.65 mW
for the routed block, so the estimates are for comparison only. Worst slack in the second table is after the tree
stage's setup and hold repair, whose margin is 0.1 ns.

First trials: the tree builder's buffer choice
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings beside cluster size 8
     - Tree buffers
     - Clock network (mW)
     - Total (mW)
   * - r16's tree
     - repeater every 100 um
     - 1,461 ``buf_16``
     - 35.0
     - 91.2
   * - a
     - buffers 4, 8, 16; sink ``buf_4``; branch ``buf_8``; root ``buf_16``
     - 789 ``buf_16``, 496 ``buf_8``, 187 ``buf_4``
     - 27.4
     - 83.6
   * - b
     - buffers 2, 4, 8; sink ``buf_2``; branch ``buf_4``; root ``buf_16``
     - 823 ``buf_16``, 496 ``buf_4``, 187 ``buf_2``
     - 25.2
     - 81.6
   * - c
     - buffers 4, 8, 16; sink ``buf_4``; cluster diameter 50 um
     - 1,275 ``buf_16``, 187 ``buf_4``
     - 31.7
     - 87.9

The sink buffer reached only the 187 leaves of ``clk_regs``. The leaves of the gated H-trees stayed at the root
buffer's size whatever the buffer list, so the root buffer sets most of the tree. The tree stage's own report read
-0.28, -0.96 and -0.17 ns worst setup for a, b and c, against -0.07 ns for r16's tree, because trial b's smaller
branch buffers lengthened the insertion delay to 3.09 ns.

Sizing every buffer after the tree builder
------------------------------------------

A post-tree step then gave every tree buffer the smallest size that drove its extracted load within 0.2 ns at the
slow corner. On r16's settings it left 1,406 ``buf_2``, 49 ``buf_4`` and 6 ``buf_8``, and it broke the balance that
the tree builder had set with ``buf_16`` delays. The insertion delay rose from 2.21 to 3.31 ns, and the skew between
the clock gates and the registers that launch their enables rose from 1.22 to 1.94 ns, with 325 endpoints failing
setup before repair. Without the 100 um repeaters the same step read 11.1 mW in the clock network and 67.1 mW in
all, but -0.123 ns after repair: a path in the basis generator launched at 2.65 ns and captured at 2.00 ns. Sizing
the whole tree after it is built was dropped.

Trials that keep the balance
----------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings beside cluster size 8, no repeater distance
     - Tree buffers
     - Clock network (mW)
     - Total (mW)
     - Worst setup (ns)
     - Clock arrival, worst skew pair (ns)
     - Hold cells
   * - r16's tree
     - as in release 1.0
     - 1,461 ``buf_16``
     - 35.0
     - 91.2
     - +0.085
     - 2.21
     - 1,038
   * - d
     - r16's settings, register leaves sized
     - 946 ``buf_2``, 487 ``buf_16``, 24 ``buf_4``, 4 ``buf_8``
     - 19.0
     - 74.9
     - +0.080
     - 2.38
     - 1,060
   * - e
     - root and branch ``buf_8``, sink ``buf_4``
     - 748 ``buf_8``, 611 ``buf_4``
     - 17.1
     - 73.2
     - +0.082
     - 2.31
     - 1,030
   * - f
     - root and branch ``buf_4``, sink ``buf_4``
     - 1,355 ``buf_4``
     - 13.4
     - 69.5
     - +0.083
     - 2.76
     - 1,243
   * - g
     - as f, sink ``buf_2``
     - 1,169 ``buf_4``, 187 ``buf_2``
     - 12.9
     - 69.1
     - +0.096
     - 2.73
     - 1,287
   * - h
     - as f, register leaves sized
     - 948 ``buf_2``, 403 ``buf_4``, 4 ``buf_8``
     - 11.4
     - 67.4
     - +0.083
     - 2.58
     - 1,215

Trial d sizes only the register leaves: the buffers that drive flip-flop or SRAM clock pins. Every sink sits below
exactly one such leaf, gated or not, so the sizing moves every branch by about the same delay, and the worst setup
after repair stayed within 5 ps of r16's tree. Trial h combines that with a tree built of ``sg13g2_buf_4``. It gave
the lowest power of all trials with r16's setup slack. Its clock arrival (2.58 ns) is lower than f's (2.76 ns),
likely because the smaller leaves load the branches less. Trial h was committed as 957d8a6 and built from an empty
``build/`` as run r19.

At global routing
-----------------

Run r19 read much worse at global routing than the tree stage had promised. The timer's per-branch clock arrivals
(global-route parasitics, slow corner) show why: the ``sg13g2_buf_4`` branches of the ungated register tree span the
whole die, and their wire slowed them more than the short gated branches.

.. list-table::
   :header-rows: 1

   * - Tree
     - Worst setup (ns)
     - TNS (ns)
     - Ungated registers, mean arrival (ns)
     - Gated branches, mean arrivals (ns)
     - Power estimate (mW)
   * - r16 (release 1.0)
     - -0.43
     - -23.78
     - 2.249
     - 2.138 to 2.493
     - 94.6
   * - r19 (trial h, 8 threads, empty ``build/``)
     - -0.69
     - -38.73
     - 2.752
     - 2.240 to 2.786
     - 70.7
   * - i: as h, root and branch ``sg13g2_buf_8`` (r16's placement, 3 threads)
     - -0.41
     - -19.91
     - 2.135
     - 1.935 to 2.374
     - 72.5

Worst setup and TNS are the flow's global-route report, before detailed routing and the ECO. In r19, 61 of the 123
failing endpoints, the worst 30 among them, are the basis generator's S2 registers, launched from the ungated S1 registers at 2.78 ns and captured on
the gated S2 branch at 2.21 ns. Trial i keeps the leaves of h and builds the root and branch points of
``sg13g2_buf_8``. It reads better than r16's tree at global routing for 2 mW more than h, and it is the tree of
release 1.1 (commit f05f4cc).

r19 was routed to see how much of that the router and the ECO would recover. Before the ECO its routed block read
-0.22 ns worst setup and -0.59 ns TNS in the flow's final report, where r16's had read -0.01 and -0.01 ns. r19 was
stopped there, before the ECO, to free the machine for the run of the ``sg13g2_buf_8`` tree.

Two settings did nothing. ``clock_tree_synthesis -delay_buffer_derate`` is read by a test that never succeeds (the
command's Tcl tests ``[info exists info exists keys(-delay_buffer_derate)]``), so the value is dropped without a
message. Through ``set_cts_config -delay_buffer_derate`` at 0.5 and at 0 the tree builder still inserted the same 62
delay buffers.

What was not tried
------------------

- A tree built by hand for the gated nets, with two levels below each gate. The H-trees of the gated nets still
  hold more levels than their 20 to 132 sinks need, which costs both power and enable timing at the gates.
- Leaving out the tree builder's dummy loads. Its 255 ``clkload`` cells drew 0.57 mW in r16, and they balance load
  between sibling branches.
- The clone sets were counted against the fanout rule. By r16's clone list, 504 of the 1,311 cloned registers are
  above the ``ceil(loads / 16)`` copies that their loads need, 360 of them in the coefficient sets, which the RTL
  copies once per multiply. At about 8 uW per flip-flop on the workload that is roughly 4 mW. Fewer copies would
  change the RTL, which release 1.1 leaves as it is.
