# Oloron-VEQ sign-off configuration
include = ["signoff/veq.limits.toml"]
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

# Goals of the 150 MHz grade: the core period, the setup bar in functional mode at the slow corner and the hold bar
# in every mode and corner
[[goal]]
figure = "period_ns"
max = 6.6667

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.10

[[goal]]
figure = "hold_slack_ns"
min = 0.03

# Power on the sustained workload at 150 MHz, release 1.1's energy of 0.509 nJ per symbol
[[goal]]
figure = "power_mw"
max = 76.4

# Feed points from scripts/power_sources.py: TopMetal2 straps 10 um wide, each net every 100 um, VDD from y 50 um, VSS from y 100 um
[power]
sources.VDD = [
  ["TopMetal1", 61.480, 50.000], ["TopMetal1", 61.480, 150.000], ["TopMetal1", 61.480, 250.000], ["TopMetal1", 61.480, 350.000],
  ["TopMetal1", 61.480, 450.000], ["TopMetal1", 61.480, 550.000], ["TopMetal1", 61.480, 650.000], ["TopMetal1", 61.480, 750.000],
  ["TopMetal1", 61.480, 850.000], ["TopMetal1", 137.080, 50.000], ["TopMetal1", 137.080, 150.000], ["TopMetal1", 137.080, 250.000],
  ["TopMetal1", 137.080, 350.000], ["TopMetal1", 137.080, 450.000], ["TopMetal1", 137.080, 550.000], ["TopMetal1", 137.080, 650.000],
  ["TopMetal1", 137.080, 750.000], ["TopMetal1", 137.080, 850.000], ["TopMetal1", 212.680, 50.000], ["TopMetal1", 212.680, 150.000],
  ["TopMetal1", 212.680, 250.000], ["TopMetal1", 212.680, 350.000], ["TopMetal1", 212.680, 450.000], ["TopMetal1", 212.680, 550.000],
  ["TopMetal1", 212.680, 650.000], ["TopMetal1", 212.680, 750.000], ["TopMetal1", 212.680, 850.000], ["TopMetal1", 288.280, 50.000],
  ["TopMetal1", 288.280, 150.000], ["TopMetal1", 288.280, 250.000], ["TopMetal1", 288.280, 350.000], ["TopMetal1", 288.280, 450.000],
  ["TopMetal1", 288.280, 550.000], ["TopMetal1", 288.280, 650.000], ["TopMetal1", 288.280, 750.000], ["TopMetal1", 288.280, 850.000],
  ["TopMetal1", 363.880, 50.000], ["TopMetal1", 363.880, 150.000], ["TopMetal1", 363.880, 250.000], ["TopMetal1", 363.880, 350.000],
  ["TopMetal1", 363.880, 450.000], ["TopMetal1", 363.880, 550.000], ["TopMetal1", 363.880, 650.000], ["TopMetal1", 363.880, 750.000],
  ["TopMetal1", 363.880, 850.000], ["TopMetal1", 439.480, 50.000], ["TopMetal1", 439.480, 150.000], ["TopMetal1", 439.480, 250.000],
  ["TopMetal1", 439.480, 350.000], ["TopMetal1", 439.480, 450.000], ["TopMetal1", 439.480, 550.000], ["TopMetal1", 439.480, 650.000],
  ["TopMetal1", 439.480, 750.000], ["TopMetal1", 439.480, 850.000], ["TopMetal1", 515.080, 50.000], ["TopMetal1", 515.080, 150.000],
  ["TopMetal1", 515.080, 250.000], ["TopMetal1", 515.080, 350.000], ["TopMetal1", 515.080, 450.000], ["TopMetal1", 515.080, 550.000],
  ["TopMetal1", 515.080, 650.000], ["TopMetal1", 515.080, 750.000], ["TopMetal1", 515.080, 850.000], ["TopMetal1", 590.680, 50.000],
  ["TopMetal1", 590.680, 150.000], ["TopMetal1", 590.680, 250.000], ["TopMetal1", 590.680, 350.000], ["TopMetal1", 590.680, 450.000],
  ["TopMetal1", 590.680, 550.000], ["TopMetal1", 590.680, 650.000], ["TopMetal1", 590.680, 750.000], ["TopMetal1", 590.680, 850.000],
  ["TopMetal1", 666.280, 50.000], ["TopMetal1", 666.280, 150.000], ["TopMetal1", 666.280, 250.000], ["TopMetal1", 666.280, 350.000],
  ["TopMetal1", 666.280, 450.000], ["TopMetal1", 666.280, 550.000], ["TopMetal1", 666.280, 650.000], ["TopMetal1", 666.280, 750.000],
  ["TopMetal1", 666.280, 850.000], ["TopMetal1", 741.880, 50.000], ["TopMetal1", 741.880, 150.000], ["TopMetal1", 741.880, 250.000],
  ["TopMetal1", 741.880, 350.000], ["TopMetal1", 741.880, 450.000], ["TopMetal1", 741.880, 550.000], ["TopMetal1", 741.880, 650.000],
  ["TopMetal1", 741.880, 750.000], ["TopMetal1", 741.880, 850.000], ["TopMetal1", 817.480, 50.000], ["TopMetal1", 817.480, 150.000],
  ["TopMetal1", 817.480, 250.000], ["TopMetal1", 817.480, 350.000], ["TopMetal1", 817.480, 450.000], ["TopMetal1", 817.480, 550.000],
  ["TopMetal1", 817.480, 650.000], ["TopMetal1", 817.480, 750.000], ["TopMetal1", 817.480, 850.000], ["TopMetal1", 893.080, 50.000],
  ["TopMetal1", 893.080, 150.000], ["TopMetal1", 893.080, 250.000], ["TopMetal1", 893.080, 350.000], ["TopMetal1", 893.080, 450.000],
  ["TopMetal1", 893.080, 550.000], ["TopMetal1", 893.080, 650.000], ["TopMetal1", 893.080, 750.000], ["TopMetal1", 893.080, 850.000],
  ["TopMetal1", 968.680, 50.000], ["TopMetal1", 968.680, 150.000], ["TopMetal1", 968.680, 250.000], ["TopMetal1", 968.680, 350.000],
  ["TopMetal1", 968.680, 450.000], ["TopMetal1", 968.680, 550.000], ["TopMetal1", 968.680, 650.000], ["TopMetal1", 968.680, 750.000],
  ["TopMetal1", 968.680, 850.000], ["TopMetal1", 1044.280, 50.000], ["TopMetal1", 1044.280, 150.000], ["TopMetal1", 1044.280, 250.000],
  ["TopMetal1", 1044.280, 350.000], ["TopMetal1", 1044.280, 450.000], ["TopMetal1", 1044.280, 550.000], ["TopMetal1", 1044.280, 650.000],
  ["TopMetal1", 1044.280, 750.000], ["TopMetal1", 1044.280, 850.000], ["TopMetal1", 1119.880, 50.000], ["TopMetal1", 1119.880, 150.000],
  ["TopMetal1", 1119.880, 250.000], ["TopMetal1", 1119.880, 350.000], ["TopMetal1", 1119.880, 450.000], ["TopMetal1", 1119.880, 550.000],
  ["TopMetal1", 1119.880, 650.000], ["TopMetal1", 1119.880, 750.000], ["TopMetal1", 1119.880, 850.000], ["TopMetal1", 1195.480, 50.000],
  ["TopMetal1", 1195.480, 150.000], ["TopMetal1", 1195.480, 250.000], ["TopMetal1", 1195.480, 350.000], ["TopMetal1", 1195.480, 450.000],
  ["TopMetal1", 1195.480, 550.000], ["TopMetal1", 1195.480, 650.000], ["TopMetal1", 1195.480, 750.000], ["TopMetal1", 1195.480, 850.000],
  ["TopMetal1", 1271.080, 50.000], ["TopMetal1", 1271.080, 150.000], ["TopMetal1", 1271.080, 250.000], ["TopMetal1", 1271.080, 350.000],
  ["TopMetal1", 1271.080, 450.000], ["TopMetal1", 1271.080, 550.000], ["TopMetal1", 1271.080, 650.000], ["TopMetal1", 1271.080, 750.000],
  ["TopMetal1", 1271.080, 850.000], ["TopMetal1", 1346.680, 50.000], ["TopMetal1", 1346.680, 150.000], ["TopMetal1", 1346.680, 250.000],
  ["TopMetal1", 1346.680, 350.000], ["TopMetal1", 1346.680, 450.000], ["TopMetal1", 1346.680, 550.000], ["TopMetal1", 1346.680, 650.000],
  ["TopMetal1", 1346.680, 750.000], ["TopMetal1", 1346.680, 850.000], ["TopMetal1", 1422.280, 50.000], ["TopMetal1", 1422.280, 150.000],
  ["TopMetal1", 1422.280, 250.000], ["TopMetal1", 1422.280, 350.000], ["TopMetal1", 1422.280, 450.000], ["TopMetal1", 1422.280, 550.000],
  ["TopMetal1", 1422.280, 650.000], ["TopMetal1", 1422.280, 750.000], ["TopMetal1", 1422.280, 850.000], ["TopMetal1", 1497.880, 50.000],
  ["TopMetal1", 1497.880, 150.000], ["TopMetal1", 1497.880, 250.000], ["TopMetal1", 1497.880, 350.000], ["TopMetal1", 1497.880, 450.000],
  ["TopMetal1", 1497.880, 550.000], ["TopMetal1", 1497.880, 650.000], ["TopMetal1", 1497.880, 750.000], ["TopMetal1", 1497.880, 850.000],
  ["TopMetal1", 1573.480, 50.000], ["TopMetal1", 1573.480, 150.000], ["TopMetal1", 1573.480, 250.000], ["TopMetal1", 1573.480, 350.000],
  ["TopMetal1", 1573.480, 450.000], ["TopMetal1", 1573.480, 550.000], ["TopMetal1", 1573.480, 650.000], ["TopMetal1", 1573.480, 750.000],
  ["TopMetal1", 1573.480, 850.000], ["TopMetal1", 1649.080, 50.000], ["TopMetal1", 1649.080, 150.000], ["TopMetal1", 1649.080, 250.000],
  ["TopMetal1", 1649.080, 350.000], ["TopMetal1", 1649.080, 450.000], ["TopMetal1", 1649.080, 550.000], ["TopMetal1", 1649.080, 650.000],
  ["TopMetal1", 1649.080, 750.000], ["TopMetal1", 1649.080, 850.000], ["TopMetal1", 1724.680, 50.000], ["TopMetal1", 1724.680, 150.000],
  ["TopMetal1", 1724.680, 250.000], ["TopMetal1", 1724.680, 350.000], ["TopMetal1", 1724.680, 450.000], ["TopMetal1", 1724.680, 550.000],
  ["TopMetal1", 1724.680, 650.000], ["TopMetal1", 1724.680, 750.000], ["TopMetal1", 1724.680, 850.000], ["TopMetal1", 1800.280, 50.000],
  ["TopMetal1", 1800.280, 150.000], ["TopMetal1", 1800.280, 250.000], ["TopMetal1", 1800.280, 350.000], ["TopMetal1", 1800.280, 450.000],
  ["TopMetal1", 1800.280, 550.000], ["TopMetal1", 1800.280, 650.000], ["TopMetal1", 1800.280, 750.000], ["TopMetal1", 1800.280, 850.000],
]
sources.VSS = [
  ["TopMetal1", 23.680, 100.000], ["TopMetal1", 23.680, 200.000], ["TopMetal1", 23.680, 300.000], ["TopMetal1", 23.680, 400.000],
  ["TopMetal1", 23.680, 500.000], ["TopMetal1", 23.680, 600.000], ["TopMetal1", 23.680, 700.000], ["TopMetal1", 23.680, 800.000],
  ["TopMetal1", 23.680, 900.000], ["TopMetal1", 99.280, 100.000], ["TopMetal1", 99.280, 200.000], ["TopMetal1", 99.280, 300.000],
  ["TopMetal1", 99.280, 400.000], ["TopMetal1", 99.280, 500.000], ["TopMetal1", 99.280, 600.000], ["TopMetal1", 99.280, 700.000],
  ["TopMetal1", 99.280, 800.000], ["TopMetal1", 99.280, 900.000], ["TopMetal1", 174.880, 100.000], ["TopMetal1", 174.880, 200.000],
  ["TopMetal1", 174.880, 300.000], ["TopMetal1", 174.880, 400.000], ["TopMetal1", 174.880, 500.000], ["TopMetal1", 174.880, 600.000],
  ["TopMetal1", 174.880, 700.000], ["TopMetal1", 174.880, 800.000], ["TopMetal1", 174.880, 900.000], ["TopMetal1", 250.480, 100.000],
  ["TopMetal1", 250.480, 200.000], ["TopMetal1", 250.480, 300.000], ["TopMetal1", 250.480, 400.000], ["TopMetal1", 250.480, 500.000],
  ["TopMetal1", 250.480, 600.000], ["TopMetal1", 250.480, 700.000], ["TopMetal1", 250.480, 800.000], ["TopMetal1", 250.480, 900.000],
  ["TopMetal1", 326.080, 100.000], ["TopMetal1", 326.080, 200.000], ["TopMetal1", 326.080, 300.000], ["TopMetal1", 326.080, 400.000],
  ["TopMetal1", 326.080, 500.000], ["TopMetal1", 326.080, 600.000], ["TopMetal1", 326.080, 700.000], ["TopMetal1", 326.080, 800.000],
  ["TopMetal1", 326.080, 900.000], ["TopMetal1", 401.680, 100.000], ["TopMetal1", 401.680, 200.000], ["TopMetal1", 401.680, 300.000],
  ["TopMetal1", 401.680, 400.000], ["TopMetal1", 401.680, 500.000], ["TopMetal1", 401.680, 600.000], ["TopMetal1", 401.680, 700.000],
  ["TopMetal1", 401.680, 800.000], ["TopMetal1", 401.680, 900.000], ["TopMetal1", 477.280, 100.000], ["TopMetal1", 477.280, 200.000],
  ["TopMetal1", 477.280, 300.000], ["TopMetal1", 477.280, 400.000], ["TopMetal1", 477.280, 500.000], ["TopMetal1", 477.280, 600.000],
  ["TopMetal1", 477.280, 700.000], ["TopMetal1", 477.280, 800.000], ["TopMetal1", 477.280, 900.000], ["TopMetal1", 552.880, 100.000],
  ["TopMetal1", 552.880, 200.000], ["TopMetal1", 552.880, 300.000], ["TopMetal1", 552.880, 400.000], ["TopMetal1", 552.880, 500.000],
  ["TopMetal1", 552.880, 600.000], ["TopMetal1", 552.880, 700.000], ["TopMetal1", 552.880, 800.000], ["TopMetal1", 552.880, 900.000],
  ["TopMetal1", 628.480, 100.000], ["TopMetal1", 628.480, 200.000], ["TopMetal1", 628.480, 300.000], ["TopMetal1", 628.480, 400.000],
  ["TopMetal1", 628.480, 500.000], ["TopMetal1", 628.480, 600.000], ["TopMetal1", 628.480, 700.000], ["TopMetal1", 628.480, 800.000],
  ["TopMetal1", 628.480, 900.000], ["TopMetal1", 704.080, 100.000], ["TopMetal1", 704.080, 200.000], ["TopMetal1", 704.080, 300.000],
  ["TopMetal1", 704.080, 400.000], ["TopMetal1", 704.080, 500.000], ["TopMetal1", 704.080, 600.000], ["TopMetal1", 704.080, 700.000],
  ["TopMetal1", 704.080, 800.000], ["TopMetal1", 704.080, 900.000], ["TopMetal1", 779.680, 100.000], ["TopMetal1", 779.680, 200.000],
  ["TopMetal1", 779.680, 300.000], ["TopMetal1", 779.680, 400.000], ["TopMetal1", 779.680, 500.000], ["TopMetal1", 779.680, 600.000],
  ["TopMetal1", 779.680, 700.000], ["TopMetal1", 779.680, 800.000], ["TopMetal1", 779.680, 900.000], ["TopMetal1", 855.280, 100.000],
  ["TopMetal1", 855.280, 200.000], ["TopMetal1", 855.280, 300.000], ["TopMetal1", 855.280, 400.000], ["TopMetal1", 855.280, 500.000],
  ["TopMetal1", 855.280, 600.000], ["TopMetal1", 855.280, 700.000], ["TopMetal1", 855.280, 800.000], ["TopMetal1", 855.280, 900.000],
  ["TopMetal1", 930.880, 100.000], ["TopMetal1", 930.880, 200.000], ["TopMetal1", 930.880, 300.000], ["TopMetal1", 930.880, 400.000],
  ["TopMetal1", 930.880, 500.000], ["TopMetal1", 930.880, 600.000], ["TopMetal1", 930.880, 700.000], ["TopMetal1", 930.880, 800.000],
  ["TopMetal1", 930.880, 900.000], ["TopMetal1", 1006.480, 100.000], ["TopMetal1", 1006.480, 200.000], ["TopMetal1", 1006.480, 300.000],
  ["TopMetal1", 1006.480, 400.000], ["TopMetal1", 1006.480, 500.000], ["TopMetal1", 1006.480, 600.000], ["TopMetal1", 1006.480, 700.000],
  ["TopMetal1", 1006.480, 800.000], ["TopMetal1", 1006.480, 900.000], ["TopMetal1", 1082.080, 100.000], ["TopMetal1", 1082.080, 200.000],
  ["TopMetal1", 1082.080, 300.000], ["TopMetal1", 1082.080, 400.000], ["TopMetal1", 1082.080, 500.000], ["TopMetal1", 1082.080, 600.000],
  ["TopMetal1", 1082.080, 700.000], ["TopMetal1", 1082.080, 800.000], ["TopMetal1", 1082.080, 900.000], ["TopMetal1", 1157.680, 100.000],
  ["TopMetal1", 1157.680, 200.000], ["TopMetal1", 1157.680, 300.000], ["TopMetal1", 1157.680, 400.000], ["TopMetal1", 1157.680, 500.000],
  ["TopMetal1", 1157.680, 600.000], ["TopMetal1", 1157.680, 700.000], ["TopMetal1", 1157.680, 800.000], ["TopMetal1", 1157.680, 900.000],
  ["TopMetal1", 1233.280, 100.000], ["TopMetal1", 1233.280, 200.000], ["TopMetal1", 1233.280, 300.000], ["TopMetal1", 1233.280, 400.000],
  ["TopMetal1", 1233.280, 500.000], ["TopMetal1", 1233.280, 600.000], ["TopMetal1", 1233.280, 700.000], ["TopMetal1", 1233.280, 800.000],
  ["TopMetal1", 1233.280, 900.000], ["TopMetal1", 1308.880, 100.000], ["TopMetal1", 1308.880, 200.000], ["TopMetal1", 1308.880, 300.000],
  ["TopMetal1", 1308.880, 400.000], ["TopMetal1", 1308.880, 500.000], ["TopMetal1", 1308.880, 600.000], ["TopMetal1", 1308.880, 700.000],
  ["TopMetal1", 1308.880, 800.000], ["TopMetal1", 1308.880, 900.000], ["TopMetal1", 1384.480, 100.000], ["TopMetal1", 1384.480, 200.000],
  ["TopMetal1", 1384.480, 300.000], ["TopMetal1", 1384.480, 400.000], ["TopMetal1", 1384.480, 500.000], ["TopMetal1", 1384.480, 600.000],
  ["TopMetal1", 1384.480, 700.000], ["TopMetal1", 1384.480, 800.000], ["TopMetal1", 1384.480, 900.000], ["TopMetal1", 1460.080, 100.000],
  ["TopMetal1", 1460.080, 200.000], ["TopMetal1", 1460.080, 300.000], ["TopMetal1", 1460.080, 400.000], ["TopMetal1", 1460.080, 500.000],
  ["TopMetal1", 1460.080, 600.000], ["TopMetal1", 1460.080, 700.000], ["TopMetal1", 1460.080, 800.000], ["TopMetal1", 1460.080, 900.000],
  ["TopMetal1", 1535.680, 100.000], ["TopMetal1", 1535.680, 200.000], ["TopMetal1", 1535.680, 300.000], ["TopMetal1", 1535.680, 400.000],
  ["TopMetal1", 1535.680, 500.000], ["TopMetal1", 1535.680, 600.000], ["TopMetal1", 1535.680, 700.000], ["TopMetal1", 1535.680, 800.000],
  ["TopMetal1", 1535.680, 900.000], ["TopMetal1", 1611.280, 100.000], ["TopMetal1", 1611.280, 200.000], ["TopMetal1", 1611.280, 300.000],
  ["TopMetal1", 1611.280, 400.000], ["TopMetal1", 1611.280, 500.000], ["TopMetal1", 1611.280, 600.000], ["TopMetal1", 1611.280, 700.000],
  ["TopMetal1", 1611.280, 800.000], ["TopMetal1", 1611.280, 900.000], ["TopMetal1", 1686.880, 100.000], ["TopMetal1", 1686.880, 200.000],
  ["TopMetal1", 1686.880, 300.000], ["TopMetal1", 1686.880, 400.000], ["TopMetal1", 1686.880, 500.000], ["TopMetal1", 1686.880, 600.000],
  ["TopMetal1", 1686.880, 700.000], ["TopMetal1", 1686.880, 800.000], ["TopMetal1", 1686.880, 900.000], ["TopMetal1", 1762.480, 100.000],
  ["TopMetal1", 1762.480, 200.000], ["TopMetal1", 1762.480, 300.000], ["TopMetal1", 1762.480, 400.000], ["TopMetal1", 1762.480, 500.000],
  ["TopMetal1", 1762.480, 600.000], ["TopMetal1", 1762.480, 700.000], ["TopMetal1", 1762.480, 800.000], ["TopMetal1", 1762.480, 900.000],
]

# Hand-off views, committed under views/ and built by make views from the final database of the eco variant
[[rebuilt]]
committed = "views/veq.lef"
built = "$work/views/veq.lef"

[[rebuilt]]
committed = "views/veq_slow_1p08V_125C.lib"
built = "$work/views/veq_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/veq_fast_1p32V_m40C.lib"
built = "$work/views/veq_fast_1p32V_m40C.lib"
