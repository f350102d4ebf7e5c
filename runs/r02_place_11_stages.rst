Run r02: placement of the eleven-stage pipeline
===============================================

Run r02 placed the eleven-stage pipeline of commit aa9aeba (RTL of cec758a) at ``LINEAR_TAPS`` = 3 with
``make place``, which ends with a setup repair at a 0.15 ns margin. It was timed afresh in a session with the slow
corner alone (``scripts/stage_slack.tcl``, and ``report_wns`` on the same database).

Synthesis gave 44,235 logic cells and 4,718 flip-flops (45,279 ABC buffers are removed at the floorplan). The die is
1908.48 x 954.24 um at 53.9% starting utilization, with a centre gap of 298.56 um between the north SRAM halos and a
41.48 um north channel. ``scripts/check_floorplan.tcl`` passed every item, including the eight scan chains.

Worst setup slack is -0.24 ns and the total -27.6 ns, inside the 5% target (-0.36 ns). Before the margin repair the
same flow read -0.38 ns at S2 and S4. The table gives the worst slack of each stage::

   stage    slack_ns  loop     worst register
   S1          2.908  forward  u_datapath.frame_start_s1$_DFF_PN0_
   S2         -0.184  forward  u_datapath.u_basis.m2_s2[12]$_DFF_P_
   S3         -0.163  forward  u_datapath.u_basis.m4_s3[7]$_DFF_P_
   S4         -0.186  forward  u_datapath.g_tap[5].u_tap.operand_i_s4[4]$_DFF_P_
   S5         -0.019  forward  u_datapath.g_tap[3].u_tap.product_iq_s5[19]$_DFF_P_
   S6          0.745  forward  u_datapath.u_sum.pair_i_s6[14]$_DFF_P_
   S7          0.776  forward  u_datapath.u_output.y_i_s7[6]$_SDFF_PN1_
   S8         -0.033  forward  u_datapath.u_slicer.scaled_i_s8[15]$_DFF_P_
   S9          0.190  forward  u_datapath.u_slicer.above_q_s9[11]$_DFF_P_
   S10         0.008  update   u_datapath.g_tap[4].u_tap.error_for_i_s10[1]$_DFF_P_
   S11        -0.243  update   u_datapath.g_tap[5].u_tap.coefficient_i[6]$_DFF_PN0_
   spread 1.018 ns (limit 1.8), 453 datapath registers outside the stage map

The spread between stages is 1.02 ns, against 6.25 ns when the pure delay registers of the regressor were counted as
their own stage in a first version of the script. S6 and S7 carry the most slack. The worst stage is the update
(S11, coefficient rounding after the accumulator add), then the basis multiplies (S2 to S4).

Open after this run: the flow reported +0.14 ns for the same database with both corners loaded, so the figure above
is taken from the one-corner session, as sign-off reads it. The SRAM data inputs need about 1 ns of hold at the slow
corner before the clock tree exists, which the tree and hold repair must cover. Clock tree and routing were not run.
