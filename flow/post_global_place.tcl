# Pin cells and scan chains after global placement

source flow/pin_cells.tcl
source flow/scan_stitch.tcl
