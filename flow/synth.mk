# Synthesis settings
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
