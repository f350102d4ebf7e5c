# Timing repair after the clock tree

# Read the constraints again with the tree built, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
source $::env(VEQ_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize the new cells
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the supplies of the new cells
global_connect
