# Oloron-VEQ sign-off configuration
include = "signoff/veq.limits.toml"
design = "design.json"

# The flow's work folder and the variant of its routed block; another run is judged with -D work=FOLDER
[vars]
work = "build/veq"
routed = "base"

[files]
synth = "$work/results/ihp-sg13g2/veq/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/veq/$routed/6_final.odb"
gds = "$work/results/ihp-sg13g2/veq/$routed/6_final.gds"

# Functional mode first, then scan shift; the SDC picks its mode from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/veq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/veq.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan chains and their ports are added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace every flip-flop and the chains are stitched by placement in the back end"

# Register port handshake between cfg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["core_ack", "request"]
reason = "request and acknowledge flags of the four-phase register-port handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["request_address", "request_wdata", "request_write"]
reason = "request fields are loaded once per request and held until the acknowledge returns; the core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["core_rdata"]
to = ["reg_rdata"]
reason = "the core holds its read data from the acknowledge until the request falls; reg_rdata loads it only on the synchronized acknowledge"

# Resets, functional mode; in test mode the pins bypass the synchronizers so that scan controls every reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_q", "u_core_reset.stage2_q", "u_bank_reset.stage1_q"]
modes = ["func"]
reason = "core reset, asserted at once and released after two clk edges; the bank half is synchronous in assertion too, so no SRAM input moves inside its setup or hold window"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.stage1_q", "u_cfg_reset.stage2_q", "u_handshake_reset.stage1_q"]
modes = ["func"]
reason = "config reset, released after two cfg_clk edges, and carried into the core half of the handshake by a synchronizer synchronous in assertion and release"
