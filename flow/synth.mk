# Synthesis settings
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1

# Stages whose input cones are mapped for delay ahead of the rest, each with the registers that end it. The placed
# stage table of run r25 read below -0.05 ns before the repair for S2, S3, S4, S8 and S11, and that of run r27 for
# S10's update registers, with S9 next. S5's multipliers would cost 7,500 um2, and the repair closes them.
export VEQ_DELAY_STAGES = \
  S11 *u_tap.coefficient_*,*u_tap.accumulator_* \
  S2 *u_basis.m2_s2*,*u_basis.m2_code_s2* \
  S3 *u_basis.m4_s3*,*u_basis.v3_*_s3* \
  S4 *u_tap.operand_i_s4*,*u_tap.operand_q_s4* \
  S8 *u_slicer.scaled_* \
  S10 *u_tap.error_for_*,*u_tap.term_s10*,out_* \
  S9 *u_slicer.*_s9*
