include tools/tools.mk

FLOW_DIR ?= build/flow
TECH_DIR := build/tech
LOG_DIR := $(FLOW_DIR)/logs
REPORT_DIR := $(FLOW_DIR)/reports
SUM_DIR := $(FLOW_DIR)/sums
PYTHON ?= python3
TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["top"])')
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAMS := sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
TECH_VIEWS := $(foreach sram,$(SRAMS),$(TECH_DIR)/$(sram).lef $(TECH_DIR)/$(sram)_TT_1p8V_25C.lib) $(TECH_DIR)/clock_trunk_ndr.tcl
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(TECH_VIEWS)
# the sources as synthesis read them, so that the equivalence check proves the netlist against the same text
SOURCE_DIR := $(FLOW_DIR)/source
SOURCES := $(addprefix $(SOURCE_DIR)/,$(RTL))

# A stage runs again only when the content of an input has changed: each input stands in the
# rules as a checksum file, which is rewritten only when the checksum moves.
sums = $(addprefix $(SUM_DIR)/,$(addsuffix .md5,$(1)))

$(SUM_DIR)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $* | cmp -s - $@ 2>/dev/null || md5sum $* > $@

.PHONY: FORCE
.PRECIOUS: $(SUM_DIR)/%.md5

# run-time copies of the sram views and the clock trunk rule
$(TECH_VIEWS) &: $(call sums,flow/grade_setup.py)
	$(PYTHON) flow/grade_setup.py --out $(TECH_DIR) --tech-lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef

# synthesis at the slow corner; release 2.0's layout takes release 1.2's netlist instead
ifneq ($(LEAFLESS),1)
$(FLOW_DIR)/1_synth.v: $(call sums,$(RTL) design.json tools/synth.tcl constraints/func.sdc constraints/grade.sdc $(TECH_VIEWS))
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	rm -rf $(FLOW_DIR)/hints $(SOURCE_DIR)
	mkdir -p $(SOURCE_DIR)
	cp --parents $(RTL) $(SOURCE_DIR)/
	$(SYNTHESIZE) $(TOP) $@ $(FLOW_DIR)/hints $(REPORT_DIR) $(SOURCES) > $(LOG_DIR)/1_synth.log 2>&1 || (tail -20 $(LOG_DIR)/1_synth.log; exit 1)
	$(PYTHON) scripts/check_log.py $(LAYOUT_FAULTS) $(LOG_DIR)/1_synth.log
	$(PYTHON) scripts/cell_count.py $@ | tee $(REPORT_DIR)/1_synth_cells.txt
endif

$(SOURCES): $(FLOW_DIR)/1_synth.v ;

# one layout stage: its script, the database before it and the shared settings
define stage
$(FLOW_DIR)/$(1).odb: $(call sums,flow/$(2).tcl $(FLOW_COMMON) $(3))
	@mkdir -p $(LOG_DIR)
	FLOW_RESULTS=$(FLOW_DIR) $(LAY_OUT) flow/$(2).tcl > $(LOG_DIR)/$(1).log 2>&1 || (grep -h "FLOW-STOP\|ERROR\|Error" $(LOG_DIR)/$(1).log | head -20; exit 1)
	$(PYTHON) scripts/check_log.py $(LAYOUT_FAULTS) $(LOG_DIR)/$(1).log
endef

$(eval $(call stage,2_1_floorplan,floorplan,$(FLOW_DIR)/1_synth.v))
$(eval $(call stage,2_2_pins,pins,$(FLOW_DIR)/2_1_floorplan.odb))
$(eval $(call stage,2_3_pdn,pdn,$(FLOW_DIR)/2_2_pins.odb))
$(eval $(call stage,2_4_scan,scan_insert,$(FLOW_DIR)/2_3_pdn.odb))
$(eval $(call stage,3_1_place_global,place_global,$(FLOW_DIR)/2_4_scan.odb constraints/func.sdc constraints/grade.sdc))
$(eval $(call stage,3_2_scan_chains,scan_stitch,$(FLOW_DIR)/3_1_place_global.odb))
$(eval $(call stage,3_3_place_detail,place_detail,$(FLOW_DIR)/3_2_scan_chains.odb constraints/func.sdc constraints/grade.sdc))

# both modes time every endpoint and port of the stitched design, and name nothing that is missing
$(REPORT_DIR)/constraints_%.ok: $(call sums,$(FLOW_DIR)/3_2_scan_chains.odb constraints/%.sdc constraints/grade.sdc flow/check_constraints.tcl)
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	FLOW_RESULTS=$(FLOW_DIR) CHECK_STAGE=3_2_scan_chains CHECK_SDC=constraints/$*.sdc $(LAY_OUT) flow/check_constraints.tcl > $(LOG_DIR)/constraints_$*.log 2>&1 || (grep -h "FLOW-STOP\|Warning\|ERROR" $(LOG_DIR)/constraints_$*.log | head; exit 1)
	$(PYTHON) scripts/check_log.py $(LAYOUT_FAULTS) $(LOG_DIR)/constraints_$*.log
	touch $@

# placed timing at the slow corner with scan, clock gates, derates and uncertainty, in each mode
$(REPORT_DIR)/3_3_place_detail_%_timing.txt: $(call sums,$(FLOW_DIR)/3_3_place_detail.odb flow/report_timing.tcl constraints/%.sdc constraints/grade.sdc)
	FLOW_RESULTS=$(FLOW_DIR) REPORT_STAGE=3_3_place_detail REPORT_MODE=$* $(LAY_OUT) flow/report_timing.tcl > $(LOG_DIR)/3_3_timing_$*.log 2>&1 || (tail $(LOG_DIR)/3_3_timing_$*.log; exit 1)
	$(PYTHON) scripts/check_log.py $(LAYOUT_FAULTS) $(LOG_DIR)/3_3_timing_$*.log
	grep -E '^(worst slack|tns)' $@

# the placed netlist against the rtl, scan held off
$(FLOW_DIR)/equivalence.ok: $(call sums,$(FLOW_DIR)/3_3_place_detail.odb $(FLOW_DIR)/1_synth.v $(SOURCES) flow/write_netlist.tcl $(EQUIVALENCE))
	FLOW_RESULTS=$(FLOW_DIR) NETLIST_STAGE=3_3_place_detail $(LAY_OUT) flow/write_netlist.tcl > $(LOG_DIR)/3_3_netlist.log 2>&1 || (tail $(LOG_DIR)/3_3_netlist.log; exit 1)
	$(EQUIVALENCE) $(FLOW_DIR)/equivalence $(FLOW_DIR)/3_3_place_detail_functional.v $(FLOW_DIR)/hints $(TOP) $(SOURCES) > $(LOG_DIR)/equivalence.log 2>&1 || (tail -5 $(LOG_DIR)/equivalence.log; exit 1)
	tail -1 $(LOG_DIR)/equivalence.log
	touch $@

# the floorplan and scan targets on the placed design and the flow's settings
$(REPORT_DIR)/floorplan.ok: $(call sums,$(FLOW_DIR)/3_3_place_detail.odb scripts/check_floorplan.py flow/settings.tcl)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/3_3_place_detail.def --settings flow/settings.tcl \
		--chains $(REPORT_DIR)/scan_chains.tsv --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(TECH_DIR)/*.lef
	touch $@

# the placed layout as a small picture; cells show only when drawn large, so the image is drawn large and shrunk
runs/iecc_placed.png: $(call sums,$(FLOW_DIR)/3_3_place_detail.odb flow/image.tcl)
	QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(FLOW_DIR) IMAGE_STAGE=3_3_place_detail IMAGE_WIDTH=4000 IMAGE_FILE=$(FLOW_DIR)/3_3_place_detail.png \
		openroad -exit flow/image.tcl > $(LOG_DIR)/image.log 2>&1 || (tail $(LOG_DIR)/image.log; exit 1)
	convert $(FLOW_DIR)/3_3_place_detail.png -resize 800x -colors 32 -strip $@

.PHONY: tech synth floorplan place flow-checks flow-ci flow-faults flow-image early-signoff

tech: $(TECH_VIEWS)
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_4_scan.odb
place: $(FLOW_DIR)/3_3_place_detail.odb $(REPORT_DIR)/3_3_place_detail_func_timing.txt $(REPORT_DIR)/3_3_place_detail_shift_timing.txt
flow-checks: $(REPORT_DIR)/constraints_func.ok $(REPORT_DIR)/constraints_shift.ok $(REPORT_DIR)/floorplan.ok
flow-image: runs/iecc_placed.png

early-signoff: $(FLOW_DIR)/3_3_place_detail.odb
	signoff run signoff/iecc.toml --early $(FLOW_DIR)/3_3_place_detail.def

flow-ci: place flow-checks $(FLOW_DIR)/equivalence.ok early-signoff flow-faults

# every check of the flow is seen to stop on a bad input of tests/cases
FAULT_DIR := $(FLOW_DIR)/faults
PLACED := 3_3_place_detail
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --chains $(REPORT_DIR)/scan_chains.tsv \
	--lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(TECH_DIR)/*.lef

define expect_fault
	@echo "fault case $(1)"
	@if $(2) > $(FAULT_DIR)/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q "$(3)" $(FAULT_DIR)/$(1).log || (echo "$(1): stopped without '$(3)'"; tail -5 $(FAULT_DIR)/$(1).log; exit 1)
	@grep -m1 "$(3)" $(FAULT_DIR)/$(1).log
endef

flow-faults: $(FLOW_DIR)/$(PLACED).odb $(REPORT_DIR)/floorplan.ok $(FLOW_DIR)/equivalence.ok
	@mkdir -p $(FAULT_DIR)
	$(call expect_fault,illegal_macro,env FLOW_RESULTS=$(FLOW_DIR) CHECK_STAGE=$(PLACED) CHECK_FAULT=tests/cases/illegal_macro.tcl $(LAY_OUT) flow/check_stage.tcl,illegal macros)
	$(call expect_fault,unconnected_supply,env FLOW_RESULTS=$(FLOW_DIR) CHECK_STAGE=$(PLACED) CHECK_FAULT=tests/cases/unconnected_supply.tcl $(LAY_OUT) flow/check_stage.tcl,supply pins are not on their net)
	$(call expect_fault,unconstrained,env FLOW_RESULTS=$(FLOW_DIR) CHECK_STAGE=$(PLACED) CHECK_SDC=tests/cases/unconstrained.sdc $(LAY_OUT) flow/check_constraints.tcl,leaves parts of)
	@env FLOW_RESULTS=$(FLOW_DIR) CHECK_STAGE=$(PLACED) CHECK_SDC=tests/cases/unmatched.sdc $(LAY_OUT) flow/check_constraints.tcl > $(FAULT_DIR)/unmatched_run.log 2>&1
	$(call expect_fault,unmatched,$(PYTHON) scripts/check_log.py $(LAYOUT_FAULTS) $(FAULT_DIR)/unmatched_run.log,fault lines in the logs)
	sed -f tests/cases/floorplan_faults.sed $(FLOW_DIR)/$(PLACED).def > $(FAULT_DIR)/floorplan_faults.def
	$(call expect_fault,floorplan,$(CHECK_FLOORPLAN) --def $(FAULT_DIR)/floorplan_faults.def --settings flow/settings.tcl,floorplan or scan targets missed)
	@grep "^FAIL" $(FAULT_DIR)/floorplan.log
	sed -f tests/cases/settings_faults.sed flow/settings.tcl > $(FAULT_DIR)/settings_faults.tcl
	$(call expect_fault,settings,$(CHECK_FLOORPLAN) --def $(FLOW_DIR)/$(PLACED).def --settings $(FAULT_DIR)/settings_faults.tcl,FAIL signal layers)
	sed -f tests/cases/netlist_faults.sed $(FLOW_DIR)/$(PLACED)_functional.v > $(FAULT_DIR)/netlist_faults.v
	$(call expect_fault,netlist,env EQUIVALENCE_WALL=900 $(EQUIVALENCE) $(FAULT_DIR)/equivalence $(FAULT_DIR)/netlist_faults.v $(FLOW_DIR)/hints $(TOP) $(SOURCES),Verdict: NOT-EQUIVALENT)
	@echo "every fault case stopped its check"
