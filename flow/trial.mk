# Stage table and power estimate of a placed database

PLACED_ODB ?= $(RESULTS)/3_place.odb
PLACED_REPORTS ?= $(WORK_HOME)/reports/placed
PLACED_SDC ?= constraints/veq.sdc
PLACED_OUTPUT ?= $(STAGE_OUTPUT)
PLACED_THREADS ?= 4
PLACED_JOBS ?= 4
PLACED_RC = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
PLACED_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
PLACED_SIGNOFF = $(PLACED_REPORTS)/signoff
PLACED_CONFIG = $(PLACED_REPORTS)/veq_placed.toml

.PHONY: placed-stages placed-power

# Worst setup slack per stage at the slow corner, with estimated parasitics and ideal clocks
placed-stages: $(filter %_slow_1p08V_125C.lib,$(SRAM_VIEWS))
	@mkdir -p $(PLACED_REPORTS)
	STAGE_PLACED=1 STAGE_LIBERTY="$(PLACED_CELLS)_slow_1p08V_125C.lib $<" STAGE_ODB=$(PLACED_ODB) \
	  STAGE_RC=$(PLACED_RC) STAGE_SDC=$(PLACED_SDC) STAGE_OUTPUT=$(PLACED_OUTPUT) \
	  STAGE_REPORT=$(PLACED_REPORTS)/stage_slack.txt \
	  openroad -no_init -no_splash -threads $(PLACED_THREADS) -exit scripts/stage_slack.tcl

# Power on the workload at the typical corner, with estimated parasitics and ideal clocks
# Sign-off's power check simulates the workload on the netlist of the placed database and writes each pin's
# activity, then fails at extraction, which finds no routed net. Exit status 1 is therefore expected here, and the
# breakdown checks from the run's report that extraction was the only failure.
placed-power: $(filter %_typ_1p20V_25C.lib,$(SRAM_VIEWS))
	@mkdir -p $(PLACED_REPORTS)
	@test -f $(PLACED_ODB) || { echo "$(PLACED_ODB) does not exist"; exit 1; }
	sed 's|^odb = .*|odb = "$(abspath $(PLACED_ODB))"|' signoff/veq.toml > $(PLACED_CONFIG)
	@grep -qx 'odb = "$(abspath $(PLACED_ODB))"' $(PLACED_CONFIG) || { echo "no odb line in signoff/veq.toml"; exit 1; }
	rm -rf $(PLACED_SIGNOFF)
	signoff run $(PLACED_CONFIG) --only power --out $(PLACED_SIGNOFF) -j $(PLACED_JOBS) || test $$? -eq 1
	POWER_PLACED=1 POWER_LIBERTY="$(PLACED_CELLS)_typ_1p20V_25C.lib $<" POWER_ODB=$(PLACED_ODB) \
	  POWER_RC=$(PLACED_RC) POWER_SDC=$(PLACED_SDC) POWER_ACTIVITY=$(PLACED_SIGNOFF)/activity/activity.tcl \
	  POWER_SIGNOFF_REPORT=$(PLACED_SIGNOFF)/report.json POWER_REPORT=$(PLACED_REPORTS)/power_breakdown.txt POWER_BUDGET=doc/power_budget.csv \
	  openroad -no_init -no_splash -threads $(PLACED_THREADS) -exit scripts/power_breakdown.tcl
