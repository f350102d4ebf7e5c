# Oloron-VEQ sign-off configuration of metal revision 1
include = ["signoff/veq.limits.toml", "signoff/veq.common.toml"]
design = "$work/mr1/design.json"

# The flow's work folder; make mr1 writes the patched sources and their design description under it
[vars]
work = "build/veq"

# The netlist resynthesized from the patched RTL, and the block after the metal change
[files]
synth = "$work/results/ihp-sg13g2/veq/mr1/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/veq/mr1/6_final.odb"
gds = "$work/results/ihp-sg13g2/veq/mr1/6_final.gds"

# The change is held to the metal and via masks by the base layers and the clock tree, not by a list of untouched
# masks, because the router also moves neighbouring wires
[frozen]
start = "$work/results/ihp-sg13g2/veq/eco/6_final.odb"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]

# Hand-off views of metal revision 1, committed under views/ and built by make views from its final database
[[rebuilt]]
committed = "views/veq.lef"
built = "$work/views/veq.lef"

[[rebuilt]]
committed = "views/veq_slow_1p08V_125C.lib"
built = "$work/views/veq_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/veq_fast_1p32V_m40C.lib"
built = "$work/views/veq_fast_1p32V_m40C.lib"

