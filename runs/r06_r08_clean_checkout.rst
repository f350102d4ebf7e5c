Runs r06 to r08: the flow from a clean checkout and the post-route ECO
=====================================================================

Run r06 is ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 4f27afd with an empty
``build/``: synthesis, floorplan, placement, clock tree, routing, fill, GDS, the full sign-off and the project's own
checks, in 154.6 minutes at 8 threads. Its RTL selects the bank's write data without ``bist_en`` and holds the Booth
arithmetic in one package, and its placement pulls the SRAM data registers to their pins and the ``bist_dout`` port
buffers to the mouths of the north channel. Synthesis gave 38,508 logic cells and 4,729 flip-flops.

Run r07 is the same command in a fresh clone of commit cdd2cb7, given the r06 databases and stage keys up to
placement. Make found the inputs of global placement changed (the ``scan_in`` port buffers) and rebuilt every stage
from there on, with the tree step that removes rebuffer chains. Its sign-off was stopped during DRC to free the cores
for r08, so r07 has no DRC figure and no own checks.

Run r08 is ``make signoff`` in a fresh clone of commit 28e5a5b, given the r07 databases and keys. Make found only the
new ECO stage changed. The ECO (6 threads, 32 minutes) removed no buffer chain, added or resized 31 cells, rerouted
48 nets and needed one antenna round, and its session read setup +0.052 ns and hold +0.020 ns after routing. The
sign-off that followed found nothing under the two pending rows, which commit 3fe827a removes, and the run was
repeated on that commit with 12 jobs.

Stage times of r06, in seconds: synthesis 136, floorplan 65, global placement 577, resizing 130, detailed placement
139, placement repair 171, clock tree 251, global route 1511, detailed route 2851, fill and final report 234, and
about 45 minutes of sign-off.

.. list-table::
   :header-rows: 1

   * - Item
     - r05
     - r06
     - r07
     - r08
   * - Setup, func, slow corner
     - -0.099 ns, 8 endpoints
     - -0.411 ns, 71 endpoints
     - -0.138 ns, 9 endpoints
     - +0.052 ns
   * - Setup, func, typ and fast
     - +1.607, +2.566 ns
     - +1.899, +2.708 ns
     - met
     - +2.003, +2.775 ns
   * - Setup, shift, slow corner
     - +2.402 ns
     - +1.153 ns
     - met
     - +1.162 ns
   * - Hold, worst (func fast)
     - +0.047 ns
     - +0.021 ns
     - met
     - +0.020 ns
   * - Pins over capacitance, func, slow
     - 25
     - 0
     - 0
     - 0
   * - Pins over slew, func, slow
     - 12
     - 5 (SRAM inputs, up to 0.685 ns against 0.595)
     - 5 (SRAM ``A_DIN``, up to 0.804 ns against 0.595)
     - 0
   * - Ports without a buffer
     - 8 (``scan_out``)
     - 2 (``scan_in[1]``, ``scan_in[7]``)
     - 0
     - 0
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - DRC stopped, LVS clean
     - 0, clean
   * - Static IR drop
     - 0.20%
     - 0.14% (1.66 mV)
     - passed (figure not kept)
     - 0.15% (1.76 mV)
   * - Power on the workload
     - 87.8 mW
     - 87.8 mW
     - passed (figure not kept)
     - 87.5 mW
   * - Stage slack spread (flow extraction)
     - 0.72 ns
     - 1.01 ns (S11 -0.48 ns)
     - not run
     - 0.59 ns (S11 -0.093 ns)

The setup miss of r06 is one path family through 28 single-load ``rebuffer`` cells in series (3.4 ns), which the
repair after the clock tree had strung ahead of ``u_datapath.g_tap[4].u_tap.accumulator_q[9]``. The path met timing
with placement parasitics and read -0.80 ns at global route. Commit 811e41e removes such chains after the tree repair
and repairs again without buffering moves. Tried on the r06 placement, global route then started repair at -0.712 ns
instead of -0.943 and ended at -0.370 instead of -0.570. Removing the chains that global-route repair leaves as well
made it worse (-0.657 ns), because there they carry long wires, so that stage keeps them.

The capacitance misses of r05 are gone: the SRAM outputs now drive at most 11 fF at the fast corner, and the worst
port buffer 287 fF. The slew misses left are SRAM input pins on nets that reach all four SRAMs (``A_BIST_ADDR``,
``A_DIN``), which global routing's 35% margin does not reach.

The own checks of r06 passed except the register fanout: chain 6 ended on a datapath strobe with 16 functional loads,
and its ``scan_out`` buffer counted as a 17th. Commit f5f0ba8 leaves ``scan_out`` ports out of the count, as the scan
data inputs already were, and the check then passed on r06.

Run r07 missed setup by 0.138 ns on 9 endpoints of the tap-4 update logic, from the error sign to the coefficient
rounding, and slew at five SRAM data inputs on nets that reach all four SRAMs. The post-route ECO of commit 28e5a5b
repaired both on the routed database: setup with sizing and swaps, and the SRAM input slew by upsizing the buffers
that drive those nets. It was first run on the r06 block, where one round took setup from -0.411 to -0.055 ns (its
buffer-chain removal took out 67 buffers there) and cleared the five slew misses.

Run r08 ended with ``SIGNOFF PASS veq: 28 passed``, with setup met by 0.052 ns at func slow and hold by 0.020 ns at
func fast. The own checks passed on its ECO database: stage slack spread 0.59 ns, register fanout, the scan shift of
all 8 chains, the four-state reset check and the outline with no TopMetal2. The flow's extraction, which the stage
table uses, reads S2 and S11 slightly negative where sign-off reads them met.
