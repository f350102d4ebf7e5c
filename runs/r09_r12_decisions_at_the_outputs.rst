Runs r09 to r12: decisions at the output registers, the waiting flag, and the run beside the lock
=================================================================================================

These runs build the RTL in which the output registers take the decision logic (forward latency 10) and the switch
tracker keeps the waiting flag. The outline is fixed at 1848.00 x 924.00 um. All ran at 8 threads unless stated.

Run r09 built the working tree with only the output-stage change, from an empty ``build/``. At placement the decision
path into the output registers kept 2.05 ns of slack against 0.02 ns at the worst stage, so forward S10 alone would
have broken the 1.8 ns rule by about 0.25 ns. The decision logic is shorter than the error-sign logic that shares its
S9 registers. Commit 33aa185 therefore moves every comparison of ``|z|`` into S9 (the reference of every level
beside the thresholds, the sign entering as a carry) and leaves the selections to S10, the cross-corner axis order
included. r09 was stopped at global route.

Run r10 built that RTL from an empty ``build/`` (working tree equal to commit 6c67951 in ``rtl/`` and ``flow/``).
Synthesis gave 38,175 logic cells and 4,720 flip-flops. With placement parasitics, forward S10 read +1.08 ns and the
error signs +0.58 ns. Two faults came out of it:

- The fanout check on the clone-free comparison found ``u_output.sample_valid_s9[0]`` driving 20 loads. Synthesis had
  merged ``valid_s9`` into that kept copy. Commit e1a565f keeps ``valid_s9`` as a register of its own (10 loads each
  in synthesis afterwards).
- The post-route ECO stopped with ``GRT-0703`` after ``repair_timing`` removed buffers inside the incremental global
  route. Commit dfb9b16 leaves buffer removal out of that repair. With it the ECO completed on r10, but sign-off then
  read -1.050 ns against -0.737 ns before the ECO: the update-loop paths of tap 1 gained buffers whose rerouted wires
  the ECO's timing view had underestimated.

The setup misses of r10 were all update-loop paths from the error-sign registers to the coefficients and
accumulators. The error signs launched 0.39 ns after the coefficients captured, because the tree builder had padded
the clock of the tap's term gate with two delay buffers:

.. code-block:: text

   delaybuf_2_clk/X     1.2627   delaybuf_1_clk/X   1.3867   u_gate_term GCLK   1.7132
   error_for_i_s10[0]/CLK   2.1110        (launch)
   coefficient_i[31]/CLK    1.7159        (capture, 8.9859 - 7.2727)
   slack (VIOLATED)        -1.0499

Run r11 is the run beside the lock: ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` in a fresh clone of commit
dfb9b16 placed beside this checkout, so that the locked limits apply, with an empty ``build/``. The flow took 94
minutes to the ECO's GDS (global route 16 minutes, detailed route 28) and the sign-off about 41 minutes. It ended in
``SIGNOFF FAIL veq: 28 passed; failed: slack``, with lock passing and frozen, rebuilt, levels, faults and record not
applicable:

.. code-block:: text

   FAIL  slack  38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.082076 ns (at least 0),
         u_datapath.g_tap[4].u_tap.error_for_q_s10[0]$_DFF_P_/Q to u_datapath.g_tap[4].u_tap.coefficient_q[7]$_DFF_PN0_/D;
         10 of 10601 endpoints miss, by 0.4805 ns in all

Every own check of r11 passed: the stage table (spread 1.276 ns, ``runs/r11_stage_slack.txt``), register fanout with
the clone list (``runs/r11_register_fanout.txt``), the scan shift of all 8 chains, the four-state reset check, the
outline and the TopMetal2 feed points. ``runs/signoff.csv`` holds the figures that r11 recorded.

Run r12 tried the cause of the remaining misses on the r10 placement: each term gate takes its clock from above the
delay padding (commit 6906185). After the tree, with placement parasitics, the error signs of taps 0, 1, 2 and 4 then
arrived 0.01 to 0.19 ns ahead of the coefficients instead of up to 0.21 ns after them, and the worst coefficient path
went from -0.234 to -0.024 ns. Tap 3's gate had no padding and still launches 0.12 ns late. r12 was stopped at global
route, so the change has no routed figure yet.

.. list-table::
   :header-rows: 1

   * - Item
     - r10
     - r11
   * - Setup, func, slow corner (sign-off)
     - -0.737 ns before the ECO, -1.050 ns after
     - -0.082 ns, 10 endpoints
   * - Setup, func, typ and fast
     - not run
     - +2.007, +2.778 ns
   * - Setup, shift, slow, typ and fast
     - not run
     - +1.121, +3.618, +5.001 ns
   * - Hold, func, slow, typ and fast
     - -0.001 ns at fast before the ECO
     - +0.136, +0.078, +0.034 ns
   * - Hold, shift, slow, typ and fast
     - not run
     - +0.162, +0.093, +0.034 ns
   * - Stage slack spread, sign-off parasitics
     - not run
     - 1.276 ns (forward S10 +1.194, update S11 -0.082)
   * - DRC, LVS
     - not run
     - 0 (862 rules), clean
   * - Static drop at the TopMetal2 crossings
     - not run
     - 0.147% VDD, 0.151% VSS
   * - Power on the workload
     - not run
     - 87.7 mW
   * - Logic cells, flip-flops
     - 38,175, 4,720
     - 38,173, 4,721

Not done in these runs: the term-gate change of r12 has not been routed, the ECO still times rerouted nets with
placement estimates, and no run after r11 has been signed off.
