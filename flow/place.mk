# Placement settings
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/post_global_place.tcl
export VEQ_SYNC_FIRST_STAGES = *stage1_q*
export POST_RESIZE_TCL = flow/global_connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = flow/place_repair.tcl
