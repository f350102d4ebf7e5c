# Oloron-VEQ block build

FLOW_HOME ?= /opt/orfs/flow
DESIGN_JSON ?= design.json
WORK_HOME ?= build/veq
export FLOW_HOME DESIGN_JSON

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME)
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/veq/base
KEYS = $(WORK_HOME)/keys
SOURCES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
COMMON = flow/config.mk constraints/veq.sdc

.PHONY: synth floorplan place ci-place cts route finish eco check-floorplan stage-check signoff clean FORCE
.DEFAULT_GOAL := place

# Write a stage key from the previous key and the stage's inputs, named relative to the work folder, touching it
# only when their content changes, so that a fresh checkout with new dates reruns nothing
define write_key
	@mkdir -p $(KEYS)
	@new=$$( { for input in $(2) $(3); do echo "$${input#$(WORK_HOME)/}"; cat "$$input"; done; } | sha256sum | cut -c1-64 ); \
	if [ ! -f $(1) ] || [ "$$(cat $(1))" != "$$new" ]; then echo "$$new" > $(1); echo "Inputs of $(notdir $(basename $(1))) changed"; fi
endef

# Run one ORFS step when its key or the previous database is newer than its database
# $(1) step, $(2) previous step, $(3) inputs of the step
define step
$(KEYS)/$(1).key: $(if $(2),$(KEYS)/$(2).key) FORCE
	$$(call write_key,$$@,$(if $(2),$(KEYS)/$(2).key),$(3))

$(RESULTS)/$(1).odb: $(KEYS)/$(1).key $(if $(2),$(RESULTS)/$(2).odb)
	$$(ORFS) do-$(1)
endef

# Copy the SRAM views with the output capacitance limit in picofarads. The kit states 6.4e-14 in a library
# whose unit is 1 pF, so the resizer refuses every load on A_DOUT (RSZ-0169).
SRAM_VIEWS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(WORK_HOME)/kit/RM_IHPSG13_1P_64x64_c2_bm_bist_$(corner).lib)

$(WORK_HOME)/kit/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	@! grep -n 'max_capacitance.*e-1[0-9]' $@

# Synthesis
$(KEYS)/1_2_yosys.key: $(SRAM_VIEWS) FORCE
	$(call write_key,$@,,$(DESIGN_JSON) $(SOURCES) $(COMMON) $(SRAM_VIEWS) flow/synth.mk flow/synth.tcl)

$(RESULTS)/1_2_yosys.v: $(KEYS)/1_2_yosys.key
	$(ORFS) do-yosys
	@cat $(WORK_HOME)/reports/ihp-sg13g2/veq/base/synth_cells.txt

# Scan flops
$(KEYS)/1_synth.key: $(KEYS)/1_2_yosys.key FORCE
	$(call write_key,$@,$(KEYS)/1_2_yosys.key,flow/scan_replace.tcl)

$(RESULTS)/1_synth.odb: $(KEYS)/1_synth.key $(RESULTS)/1_2_yosys.v
	$(ORFS) run RUN_SCRIPT=flow/scan_replace.tcl RUN_LOG_NAME_STEM=1_synth

synth: $(RESULTS)/1_synth.odb

# Floorplan, macros, pins, rows and power grid
$(eval $(call step,2_1_floorplan,1_synth,$(COMMON) flow/floorplan.mk flow/floorplan.tcl flow/make_tracks.tcl flow/fastroute.tcl))
$(eval $(call step,2_2_floorplan_macro,2_1_floorplan,flow/macro_place.tcl flow/pins.tcl pins/west.order pins/east.order))
$(eval $(call step,2_3_floorplan_tapcell,2_2_floorplan_macro,flow/tapcell.tcl))
$(eval $(call step,2_4_floorplan_pdn,2_3_floorplan_tapcell,flow/pdn.tcl))

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS) do-2_floorplan do-2_floorplan.sdc

floorplan: $(RESULTS)/2_floorplan.odb

# Placement, with the SRAM pin registers pulled to their pins and the scan chains stitched after global placement
$(eval $(call step,3_1_place_gp_skip_io,2_4_floorplan_pdn,$(COMMON) flow/place.mk))
$(eval $(call step,3_2_place_iop,3_1_place_gp_skip_io,))
$(eval $(call step,3_3_place_gp,3_2_place_iop,flow/post_global_place.tcl flow/fanout_clone.tcl \
  scripts/datapath_registers.tcl flow/pin_cells.tcl flow/spares.tcl flow/scan_stitch.tcl))
$(eval $(call step,3_4_place_resized,3_3_place_gp,flow/global_connect.tcl))
$(eval $(call step,3_5_place_dp,3_4_place_resized,))

$(RESULTS)/3_1_place_gp_skip_io.odb: $(RESULTS)/2_floorplan.odb

# Repair setup at placement, so that placed timing reflects sized cells, and hand the repaired database to the tree
$(KEYS)/3_6_place_repair_timing.key: $(KEYS)/3_5_place_dp.key FORCE
	$(call write_key,$@,$(KEYS)/3_5_place_dp.key,flow/place.mk flow/place_repair.tcl)

$(RESULTS)/3_6_place_repair_timing.odb: $(KEYS)/3_6_place_repair_timing.key $(RESULTS)/3_5_place_dp.odb
	$(ORFS) do-3_place.sdc do-3_6_place_repair_timing

$(RESULTS)/3_place.odb: $(RESULTS)/3_6_place_repair_timing.odb
	cp $< $@

place: $(RESULTS)/3_place.odb

# Stop after global placement, then hold the database to both modes' constraints and to the floorplan
ci-place: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=flow/ci_check.tcl RUN_LOG_NAME_STEM=3_3_check_func VEQ_MODE=func VEQ_FREE_SCAN_ENABLE=0
	$(ORFS) run RUN_SCRIPT=flow/ci_check.tcl RUN_LOG_NAME_STEM=3_3_check_shift VEQ_MODE=shift VEQ_FREE_SCAN_ENABLE=0
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(RESULTS)/3_3_place_gp.odb

# Clock tree, with the SRAM clock pins moved to the register tree and timing repaired against the re-read constraints
$(eval $(call step,4_1_cts,3_6_place_repair_timing,$(COMMON) flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/buffer_chains.tcl \
  flow/useful_skew.tcl))

$(RESULTS)/4_1_cts.odb: $(RESULTS)/3_place.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/4_1_cts.odb
	$(ORFS) do-4_cts

cts: $(RESULTS)/4_cts.odb

# Global routing with repair and antenna diodes, detailed routing, filler cells
$(eval $(call step,5_1_grt,4_1_cts,flow/route.mk flow/global_route.tcl))
$(eval $(call step,5_2_route,5_1_grt,))
$(eval $(call step,5_3_fillcell,5_2_route,))

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb
	$(ORFS) do-5_route do-5_route.sdc

route: $(RESULTS)/5_route.odb

# Metal fill, final report, netlist and GDS
$(KEYS)/6_final.key: $(KEYS)/5_3_fillcell.key FORCE
	$(call write_key,$@,$(KEYS)/5_3_fillcell.key,)

$(RESULTS)/6_final.odb: $(KEYS)/6_final.key $(RESULTS)/5_route.odb
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

finish: $(RESULTS)/6_final.gds

# Post-route ECO on the finished block, written as the fill stage of the eco variant, then its final report and GDS
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/veq/eco

$(KEYS)/6_eco.key: $(KEYS)/6_final.key FORCE
	$(call write_key,$@,$(KEYS)/6_final.key,$(COMMON) flow/route.mk flow/eco.mk flow/eco.tcl flow/fastroute.tcl \
	  flow/global_route.tcl flow/cts.mk flow/useful_skew.tcl)

# Each round is a session of its own that reads the previous round's block and extraction, and another round follows
# only while the fresh extraction misses a target. The margins widen by round.
ECO_OBJECTS = $(WORK_HOME)/objects/ihp-sg13g2/veq/eco
include flow/eco.mk

$(ECO_RESULTS)/6_1_fill.odb: $(KEYS)/6_eco.key $(RESULTS)/6_final.odb
	@rm -f $(ECO_RESULTS)/6_eco_*.status
	@from_dir=$(RESULTS); from=6_final; spef=$(RESULTS)/6_final.spef; round=0; \
	for margin in $(ECO_SETUP_MARGINS); do \
	  round=$$((round + 1)); \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_$$round VEQ_ECO_ROUND=$$round \
	    VEQ_ECO_FROM_DIR=$$from_dir VEQ_ECO_FROM_STEM=$$from VEQ_ECO_SPEF=$$spef VEQ_ECO_SETUP_MARGIN=$$margin \
	    VEQ_ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) VEQ_ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) || exit 1; \
	  cat $(ECO_RESULTS)/6_eco_$$round.status || exit 1; \
	  from_dir=$(ECO_RESULTS); from=6_eco_$$round; spef=$(ECO_OBJECTS)/6_eco_$$round.spef; \
	  if grep -q ' met$$' $(ECO_RESULTS)/6_eco_$$round.status; then break; fi; \
	done; \
	cp $(ECO_RESULTS)/$$from.odb $(ECO_RESULTS)/6_1_fill.odb; \
	cp $(ECO_RESULTS)/$$from.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	cp $(ECO_RESULTS)/$$from.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

eco: $(ECO_RESULTS)/6_final.gds

# The own checks judge the block after the ECO (the eco variant)
LEVEL_RESULTS = $(ECO_RESULTS)
LEVEL_CONFIG = signoff/veq.toml
LEVEL_SIGNOFF = build/signoff/full
LEVEL_DEFINES = -D routed=eco
LEVEL_REPORTS = $(WORK_HOME)/reports/base

# Sign-off's slow-corner views and parasitics of the signed-off block
SIGNOFF_OUT ?= $(LEVEL_SIGNOFF)
SIGNOFF_SLOW_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SIGNOFF_OUT)/liberty$(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
SIGNOFF_SLOW_SPEF = $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef

# Worst setup slack per pipeline stage and loop on the signed-off block, timed as sign-off times it
STAGE_OUTPUT ?= 10
stage-check:
	@mkdir -p $(LEVEL_REPORTS)
	STAGE_LIBERTY="$(SIGNOFF_SLOW_LIBERTY)" STAGE_ODB=$(SIGNOFF_OUT)/layout/final.odb STAGE_SPEF=$(SIGNOFF_SLOW_SPEF) \
	  STAGE_SDC=constraints/veq.sdc STAGE_SETUP_REPORT=$(SIGNOFF_OUT)/timing/func/slow_1p08V_125C/setup.rpt \
	  STAGE_OUTPUT=$(STAGE_OUTPUT) STAGE_REPORT=$(LEVEL_REPORTS)/stage_slack.txt \
	  openroad -no_init -no_splash -threads 4 -exit scripts/stage_slack.tcl

# Sign-off of the block after the ECO, then every check of the project's own, failing at the end if any failed
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
OWN_CHECKS = stage-check reset-check scan-check fanout-check outline-check lef-compare power-sources-check power-breakdown

# Power of the signed-off block by class and by unit on the workload, at the typical corner of sign-off's power run
POWER_OUT ?= $(SIGNOFF_OUT)
POWER_REPORT ?= $(LEVEL_REPORTS)/power_breakdown.txt
POWER_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(POWER_OUT)/liberty$(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(dir $(POWER_REPORT))
	POWER_LIBERTY="$(POWER_LIBERTY)" POWER_ODB=$(POWER_OUT)/layout/final.odb \
	  POWER_SPEF=$(POWER_OUT)/parasitics/typ_1p20V_25C.spef POWER_SDC=constraints/veq.sdc \
	  POWER_ACTIVITY=$(POWER_OUT)/activity/activity.tcl POWER_SIGNOFF_REPORT=$(POWER_OUT)/report.json \
	  POWER_REPORT=$(POWER_REPORT) POWER_BUDGET=doc/power_budget.csv \
	  openroad -no_init -no_splash -threads 2 -exit scripts/power_breakdown.tcl

# Sign-off of the block, then its own checks, failing at the end if any failed. The hand-off views are built
# first, because the rebuilt check compares them with the committed ones.
signoff: eco
	$(MAKE) --no-print-directory views
	@status=0; \
	echo "== sign-off with $(LEVEL_CONFIG)"; \
	signoff run $(LEVEL_CONFIG) -D work=$(WORK_HOME) $(LEVEL_DEFINES) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "FAILED $$check"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check failed"; fi; \
	exit $$status

# Release: sign-off with the release bars, which allow nothing open, and every own check.
# The release compares its figures with runs/signoff.csv, so the record is written first, by make signoff
# SIGNOFF_ARGS=--record in a run of its own, and committed. Sign-off refuses --record together with --release.
.PHONY: release
release: eco
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS="--release"

# Figures of the integration guide: clock insertion delay and skew at the slow and fast corners with sign-off's
# parasitics, then power and the drop of each rail from the sign-off report
CLOCK_REPORTS ?= $(LEVEL_REPORTS)/clock

.PHONY: integration-figures power-sources power-sources-check units-picture
integration-figures: $(SRAM_VIEWS)
	@mkdir -p $(CLOCK_REPORTS)
	for corners in slow_1p08V_125C:slow_1p08V_125C fast_1p32V_m40C:fast_1p32V_m55C; do \
	  cells=$${corners%%:*}; sram=$${corners##*:}; \
	  CLOCK_ODB=$(LEVEL_RESULTS)/6_final.odb CLOCK_SDC=constraints/veq.sdc CLOCK_CORNER=$$cells \
	    CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/$$cells.spef CLOCK_REPORT=$(CLOCK_REPORTS)/$$cells.txt \
	    CLOCK_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$cells.lib $(WORK_HOME)/kit/RM_IHPSG13_1P_64x64_c2_bm_bist_$$sram.lib" \
	    openroad -no_init -no_splash -threads 2 -exit scripts/clock_report.tcl || exit 1; \
	done
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  [print(name, "%.3f" % report["figures"][name]) for name in ("power_mw", "clock_power_mw", "sequential_power_mw", \
	    "combinational_power_mw", "macro_power_mw", "leakage_power_mw")]; \
	  [print("ir", item["name"], item["text"]) for item in report["checks"]["ir"]["items"]]' $(SIGNOFF_OUT)/report.json

# Feed points of each supply under the top level's assumed TopMetal2 straps, for [power] in the sign-off configuration
POWER_DEF ?= $(LEVEL_RESULTS)/6_final.def
power-sources:
	@$(PYTHON_EXE) scripts/power_sources.py $(POWER_DEF)

power-sources-check:
	$(PYTHON_EXE) scripts/power_sources.py $(POWER_DEF) --check signoff/veq.toml

# Picture of the final block with its units coloured, for the integration guide
units-picture:
	$(PYTHON_EXE) scripts/unit_picture.py $(ECO_RESULTS)/6_final.odb doc/images/units.png

# Picture of the spare groups over the units of the final block
.PHONY: spares-picture
spares-picture:
	$(PYTHON_EXE) scripts/spares_picture.py $(ECO_RESULTS)/6_final.odb doc/images/spares.png

# Floorplan and scan targets on a placed database
CHECK_ODB ?= $(RESULTS)/3_place.odb
check-floorplan:
	CHECK_ODB=$(CHECK_ODB) CHECK_FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb \
	  openroad -no_init -no_splash -threads 8 -exit scripts/check_floorplan.tcl

clean:
	rm -rf $(WORK_HOME)

# Model, cases and bench
.PHONY: cases check-cases model-test bench early ci

cases:
	python3 model/gen_cases.py

# Regenerate the cases and fail if the committed ones differ
check-cases: cases
	git diff --exit-code --stat -- tests/cases

model-test:
	python3 -m pytest -q tests/test_model.py tests/test_mutant_equivalence.py

# Prove each restructured datapath module equal to release 1.2's, register by register
EQUIVALENT_MODULES = veq_tap veq_slicer
.PHONY: module-equivalence
module-equivalence:
	@for module in $(EQUIVALENT_MODULES); do scripts/module_equivalence.sh $$module || exit 1; done

bench:
	signoff run signoff/veq.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench -j 4

# Constraints and taps of the placed database, before routing
early: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/veq.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early -j 4

# Register fanout on the signed-off block, with the clone list against the figures of a placed run without clones
REPORTS = $(LEVEL_REPORTS)
REGFAN_BEFORE_TSV ?= runs/clone_free_placement.tsv

.PHONY: fanout-check fanout-before outline-check
fanout-check:
	@mkdir -p $(REPORTS)
	REGFAN_LIBERTY="$(SIGNOFF_SLOW_LIBERTY)" REGFAN_ODB=$(SIGNOFF_OUT)/layout/final.odb REGFAN_SPEF=$(SIGNOFF_SLOW_SPEF) \
	  REGFAN_SDC=constraints/veq.sdc REGFAN_BEFORE_TSV=$(REGFAN_BEFORE_TSV) REGFAN_REPORT=$(REPORTS)/register_fanout.txt \
	  openroad -no_init -no_splash -threads 4 -exit scripts/register_fanout.tcl

# Write the clone list's before figures from the placed database of a run without clones
REGFAN_BEFORE_RUN ?= $(notdir $(basename $(REGFAN_BEFORE_TSV)))
fanout-before: $(WORK_HOME)/kit/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
	CLONE_MODE=before REGFAN_LIBERTY="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $<" \
	  REGFAN_SDC=constraints/veq.sdc REGFAN_BEFORE_ODB=$(RESULTS)/3_place.odb REGFAN_BEFORE_RUN="$(REGFAN_BEFORE_RUN)" \
	  REGFAN_BEFORE_TSV=$(REGFAN_BEFORE_TSV) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/register_fanout.tcl

# Outline and top layers of the final GDS
OUTLINE_GDS ?= $(LEVEL_RESULTS)/6_final.gds
PYTHON_EXE ?= python3
outline-check:
	OUTLINE_GDS=$(OUTLINE_GDS) $(PYTHON_EXE) scripts/check_outline.py

# Outline, pins and pin layers of the grade's abstract against release 1.2's, so that it drops into the same slot
LEF_REFERENCE_COMMIT ?= fe3ac01
LEF_CANDIDATE ?= $(WORK_HOME)/views/veq.lef
.PHONY: lef-compare
lef-compare:
	@mkdir -p $(LEVEL_REPORTS)
	git show $(LEF_REFERENCE_COMMIT):views/veq.lef > $(LEVEL_REPORTS)/veq_$(LEF_REFERENCE_COMMIT).lef
	python3 scripts/lef_compare.py $(LEVEL_REPORTS)/veq_$(LEF_REFERENCE_COMMIT).lef $(LEF_CANDIDATE) \
	  $(LEVEL_REPORTS)/lef_compare.txt

# Four-state reset check and scan shift through every chain, both on the final netlist
SIM_DIR ?= $(WORK_HOME)/sim

.PHONY: reset-check scan-check
reset-check: NETLIST ?= $(LEVEL_RESULTS)/6_final.v
reset-check:
	scripts/reset_check.sh $(NETLIST) $(SIM_DIR)/reset_check

scan-check: NETLIST ?= $(LEVEL_RESULTS)/6_final.v
scan-check:
	python3 scripts/scan_check.py $(NETLIST) $(SIM_DIR)/scan_check

# Everything that CI runs
# Run the function checks beside the flow through global placement, which share no files
.PHONY: ci-function ci-layout
ci-function:
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory check-cases
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory module-equivalence

ci-layout: ci-place
	$(MAKE) --no-print-directory early

ci:
	$(MAKE) --no-print-directory -j 2 -O ci-function ci-layout

# Hand-off views
include flow/views.mk

# Stage table and power estimate of a placed database
include flow/trial.mk
