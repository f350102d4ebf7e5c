# Register clones, pin cells, spare cells and scan chains after global placement

source flow/fanout_clone.tcl

source flow/pin_cells.tcl
source flow/spares.tcl
source flow/scan_stitch.tcl
