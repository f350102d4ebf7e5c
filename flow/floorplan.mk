# Floorplan settings
export VEQ_DIE_WIDTH = 1848.00
export VEQ_DIE_HEIGHT = 924.00
export VEQ_UTILIZATION = 0.54
export VEQ_CORE_MARGIN = 10
export VEQ_MACRO_HALO = 10
export VEQ_NORTH_CHANNEL = 40
export VEQ_CENTRE_GAP = 150

export PRE_FLOORPLAN_TCL = flow/floorplan.tcl
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = flow/make_tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_V = Metal2
export IO_PLACER_H = Metal3

export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export MACRO_PLACE_HALO = $(VEQ_MACRO_HALO) $(VEQ_MACRO_HALO)
export POST_MACRO_PLACE_TCL = flow/pins.tcl
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl
