# Setup repair after placement

# Repair again with a margin, because placement parasitics read about half a nanosecond better than global routing
# and the tree adds skew
log_cmd estimate_parasitics -placement
log_cmd repair_timing -setup -setup_margin 0.3 -repair_tns 100

# Take out the rebuffer chains, then repair again without buffering moves
source flow/buffer_chains.tcl
veq_remove_buffer_chains
log_cmd estimate_parasitics -placement
log_cmd repair_timing -setup -setup_margin 0.3 -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"

# Legalize the new and resized cells
detailed_placement
log_cmd estimate_parasitics -placement
report_worst_slack -max
