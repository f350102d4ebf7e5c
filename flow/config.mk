# Oloron-VEQ flow settings
export DESIGN_NAME = veq
export DESIGN_NICKNAME = veq
export PLATFORM = ihp-sg13g2

# Read the sources from the design description
export DESIGN_JSON ?= design.json
export VERILOG_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export SDC_FILE = constraints/veq.sdc
export VEQ_SDC = $(SDC_FILE)

# Tools and threads
export OPENROAD_EXE := $(shell command -v openroad)
export YOSYS_EXE := $(shell command -v yosys)
export NUM_CORES = 8

# Kernel bank SRAM, with Liberty from the run-time copies that correct the output capacitance limit
export SRAM_NAME = RM_IHPSG13_1P_64x64_c2_bm_bist
export SRAM_LIB_DIR = $(WORK_HOME)/kit
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIB_DIR)/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIB_DIR)/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_LIB_DIR)/$(SRAM_NAME)_typ_1p20V_25C.lib

# Corners
export CORNERS = slow fast

# Keep scan_en free in the flow, so that shift paths get hold repair
export VEQ_MODE = func
export VEQ_FREE_SCAN_ENABLE = 1

include flow/synth.mk
include flow/floorplan.mk
include flow/place.mk
include flow/cts.mk
include flow/route.mk
