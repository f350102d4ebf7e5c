# Oloron-VEQ sign-off configuration of the base
include = ["signoff/veq.limits.toml", "signoff/veq.common.toml"]
design = "design.json"

# The flow's work folder and the variant of its routed block; another run is judged with -D work=FOLDER
[vars]
work = "build/veq"
routed = "base"

[files]
synth = "$work/results/ihp-sg13g2/veq/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/veq/$routed/6_final.odb"
gds = "$work/results/ihp-sg13g2/veq/$routed/6_final.gds"
