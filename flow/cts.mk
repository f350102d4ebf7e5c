# Clock tree settings
# Clusters of 8 sinks follow the library's fanout limit. The root buffer is also the tree builder's buffer at each
# branch point, where release 1.0 used sg13g2_buf_16 throughout, and its 1,461 buffers drew 34.8 mW on the
# workload. sg13g2_buf_8 drives eight sg13g2_buf_8 inputs and 700 um of wire within 0.15 ns at the slow corner.
# sg13g2_buf_4 there (run r19) saved about 2 mW more, but at global routing its ungated registers were up to 0.5 ns
# later than the gated branches they feed. No repeater distance is set, because a repeater every 100 um stacked 13
# buffers between the clock pin and a register leaf.
# The tree builder's dummy loads (247 inverters, 0.36 mW in run r28) are left out: the leaf sizing and the merging of
# gated leaves in flow/post_cts.tcl set the leaf loads afterwards anyway.
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -dont_use_dummy_load
export PRE_CTS_TCL = flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl
# Delay buffers kept above the ungated register tree (flow/post_cts.tcl). Three, about 0.39 ns at the slow corner,
# would have put run r30's port registers at about -0.38 to +0.32 ns from the mean arrival, since the register tree
# holds about a quarter of the sinks and moves the mean by a quarter of the shift.
export VEQ_REGS_TREE_PADDING = 3
# Clock gates clocked later by a chain of sg13g2_buf_8 (flow/post_cts.tcl, flow/useful_skew.tcl), GATE:COUNT.
# With three and two, every failing endpoint at the first ECO round of run r37 was an S2 register (-0.075 ns), behind
# deep logic from the S1 port registers that the ECO's repair could not shorten; the three buffers there took 0.146,
# 0.093 and 0.089 ns. On the tree's database of the same placement, with estimated parasitics, S2, S3 and S4 read
# +0.020, +0.314 and +0.426 ns with three and two (run r37) and +0.245, +0.390 and +0.149 ns with six and four (run
# r39), and the repair at global routing ended at -0.679 and -0.440 ns.
export VEQ_LATE_CLOCK_GATES = u_datapath.u_basis.u_gate_s2.u_cell:6 u_datapath.u_basis.u_gate_s3.u_cell:4

# Repair setup and hold with margins. Global-route parasitics read worse than placement ones, and sign-off read
# SRAM data-pin hold 0.05 ns worse than the flow in run r03.
export SETUP_SLACK_MARGIN = 0.1
export VEQ_CTS_SETUP_MARGIN = 0.5
export HOLD_SLACK_MARGIN = 0.08
