# Metal revision 1 on the base's final block

MR1_DIR = $(WORK_HOME)/mr1
MR1_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/veq/mr1
MR1_PATCHES = $(sort $(wildcard eco/mr1/*.patch))
MR1_LONG_NET_UM ?= 400

# Logic types of the spare groups that the change logic may use
MR1_SPARE_TYPES = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 \
  sg13g2_xor2_1 sg13g2_nand4_1 sg13g2_nor4_1

.PHONY: mr1-sources mr1

# Copy the sources and apply the patch, failing if it does not apply
mr1-sources:
	scripts/mr1_sources.sh $(MR1_DIR)

$(MR1_DIR)/design.json: mr1-sources

# Resynthesize the patched RTL as the base was synthesized
$(KEYS)/mr1_yosys.key: $(KEYS)/1_2_yosys.key $(MR1_DIR)/design.json FORCE
	$(call write_key,$@,$(KEYS)/1_2_yosys.key,$(MR1_DIR)/design.json eco/mr1/rtl.patch)

$(MR1_RESULTS)/1_2_yosys.v: $(KEYS)/mr1_yosys.key
	$(ORFS) FLOW_VARIANT=mr1 DESIGN_JSON=$(MR1_DIR)/design.json do-yosys

# Map the change logic onto the spare types only
$(MR1_DIR)/spares.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib scripts/spare_liberty.py flow/mr1.mk
	@mkdir -p $(dir $@)
	python3 scripts/spare_liberty.py $< $@ $(MR1_SPARE_TYPES)

$(KEYS)/mr1_delta.key: $(MR1_DIR)/spares.lib FORCE
	$(call write_key,$@,,eco/mr1/delta.sv $(MR1_DIR)/spares.lib)

$(MR1_DIR)/delta.json: $(KEYS)/mr1_delta.key
	yosys -q -l $(MR1_DIR)/delta.log -p "read_liberty -lib $(MR1_DIR)/spares.lib; read_slang eco/mr1/delta.sv; synth -top mr1_delta -flatten; \
	  abc -liberty $(MR1_DIR)/spares.lib -script +strash;dc2;dch,-f;map,-a;topo; opt_clean; check -assert; \
	  tee -o $(MR1_DIR)/delta_cells.txt stat -liberty $(MR1_DIR)/spares.lib; write_json $@"
	@! grep -E '\$$_|\$$(and|or|not|mux|xor)' $@ > /dev/null || { echo "Unmapped cells in $@"; rm -f $@; exit 1; }
	@sed -n '/cells$$/,/Chip area/p' $(MR1_DIR)/delta_cells.txt

# Connect the spares, route the touched nets and repair their antennas, then the final report and GDS
$(KEYS)/6_mr1.key: $(KEYS)/6_eco.key $(KEYS)/mr1_delta.key FORCE
	$(call write_key,$@,$(KEYS)/6_eco.key $(KEYS)/mr1_delta.key,flow/mr1.tcl flow/mr1.mk eco/mr1/taps.tsv)

$(MR1_RESULTS)/6_1_fill.odb: $(KEYS)/6_mr1.key $(ECO_RESULTS)/6_final.odb $(MR1_DIR)/delta.json
	@mkdir -p $(MR1_RESULTS)
	$(ORFS) FLOW_VARIANT=mr1 run RUN_SCRIPT=flow/mr1.tcl RUN_LOG_NAME_STEM=6_mr1 VEQ_MR1_BASE_DIR=$(ECO_RESULTS) \
	  VEQ_MR1_DELTA=$(MR1_DIR)/delta.json VEQ_MR1_TAPS=eco/mr1/taps.tsv VEQ_MR1_LONG_NET_UM=$(MR1_LONG_NET_UM)
	cp $(MR1_RESULTS)/6_1_fill.sdc $(MR1_RESULTS)/6_final.sdc

$(MR1_RESULTS)/6_final.gds: $(MR1_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=mr1 do-6_report do-gds

mr1: $(MR1_RESULTS)/6_final.gds $(MR1_RESULTS)/1_2_yosys.v
