# Release 2.0: the far ways of the clock tree without a leaf stage. A layout of its own from release
# 1.2's patched rtl, with the flow's stages and a variant of the tree stage; releases 1.1 to 1.3 build
# as before. Included after eco/trunk.mk, whose layouts and checks it reads.

LEAF_DIR := build/leafless
LEAF_FLOW := $(LEAF_DIR)/flow
LEAF_PRE := $(LEAF_DIR)/pre
TT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# the routed aim at ss, the setup that a converted flip-flop can lose, and the price bound
LEAF_AIM := 3.40
LEAF_SETUP_LOSS := 0.9
LEAF_REGION_EXTRA := 0.04
LEAF_BASE_MW := 225.7
LEAF_BOUND_MW := 260

# before the build: release 1.3's way classes on its routed clock check at ss, the leaf drivers on ways
# above the aim, the setup read at their flip-flops and the priced full-load power
.PHONY: leafless-measure
leafless-measure: $(LEAF_PRE)/estimate.txt

# the clock check at ss extracts the layout; it fails there on the listed misses, so its run is judged
# by the extraction and the insertion line alone
$(LEAF_PRE)/clocks/ss_100C_1v60.spef: $(call sums,scripts/check_clocks.tcl $(TRUNK_FLOW)/final.odb $(TECH_VIEWS))
	@mkdir -p $(LEAF_PRE)/clocks
	-env FLOW_RESULTS=$(TRUNK_FLOW) CHECK_STAGE=final CHECK_CORNER=ss_100C_1v60 CHECK_OUT=$(LEAF_PRE)/clocks $(CLOCK_LIMITS) \
		$(LAY_OUT) scripts/check_clocks.tcl > $(LEAF_PRE)/clocks/ss_100C_1v60.log 2>&1
	grep -q "wires extracted" $(LEAF_PRE)/clocks/ss_100C_1v60.log
	grep "func clk (.*insertion" $(LEAF_PRE)/clocks/ss_100C_1v60.log
	test -s $@

$(LEAF_PRE)/ways/classes.txt: $(call sums,scripts/way_classes.tcl $(TRUNK_FLOW)/final.odb) $(LEAF_PRE)/clocks/ss_100C_1v60.spef
	@mkdir -p $(LEAF_PRE)
	env FLOW_RESULTS=$(TRUNK_FLOW) CHECK_STAGE=final WAY_OUT=$(LEAF_PRE)/ways WAY_AIM=$(LEAF_AIM) WAY_SETUP_LOSS=$(LEAF_SETUP_LOSS) \
		WAY_REGION_EXTRA=$(LEAF_REGION_EXTRA) WAY_SPEF=$(LEAF_PRE)/clocks/ss_100C_1v60.spef $(LAY_OUT) scripts/way_classes.tcl \
		> $(LEAF_PRE)/ways.log 2>&1 || (tail $(LEAF_PRE)/ways.log; exit 1)
	$(PYTHON) scripts/check_log.py $(LAYOUT_FAULTS) $(LEAF_PRE)/ways.log

$(LEAF_PRE)/estimate.txt: $(LEAF_PRE)/ways/classes.txt scripts/leafless_estimate.py
	$(PYTHON) scripts/leafless_estimate.py --liberty $(TT_LIB) --ways $(LEAF_PRE)/ways --base-mw $(LEAF_BASE_MW) --bound-mw $(LEAF_BOUND_MW) \
		> $@.new || (cat $@.new; exit 1)
	mv $@.new $@
	cat $(LEAF_PRE)/ways/classes.txt $@

# the tree stage's aim: the routed aim less the difference between the tree stage's estimate and the
# routed layout on release 1.3's build (3.428 ns at the stage against 3.588 ns routed); the root ring
# and the rounds of conversion that the stage may take
LEAF_TREE_AIM := 3.24
LEAF_ROOT_RING ?= 100
LEAF_ROUNDS ?= 4
# trials only: one load limit for the bare regions wherever they lie
LEAF_BARE_LOAD ?=
# the flow again on this layout's folder, its checksums kept with the main flow's so that release
# 1.2's patched copy and synthesis are not made again
LEAF_MAKE = $(MAKE) --no-print-directory LEAFLESS=1 FLOW_DIR=$(LEAF_FLOW) SUM_DIR=$(SUM_DIR) LEAF_ROOT_RING=$(LEAF_ROOT_RING) LEAF_ROUNDS=$(LEAF_ROUNDS) LEAF_BARE_LOAD=$(LEAF_BARE_LOAD)

ifeq ($(LEAFLESS),1)
# release 1.2's netlist and the sources that it was synthesized from
$(FLOW_DIR)/1_synth.v: $(call sums,$(ECO_FLOW)/1_synth.v)
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	rm -rf $(FLOW_DIR)/hints $(SOURCE_DIR)
	cp -r $(ECO_FLOW)/hints $(FLOW_DIR)/hints
	mkdir -p $(SOURCE_DIR)
	cd $(ECO_SRC) && cp --parents $(RTL) $(abspath $(SOURCE_DIR))/
	cp $(ECO_FLOW)/1_synth.v $@

# the tree built, the copies and leaf buffers on ways above the aim taken off, and built again, until
# none stands on such a way; each round starts from the placed design
$(FLOW_DIR)/4_1_cts.odb: $(call sums,flow/cts.tcl flow/leafless_tree.tcl $(FLOW_DIR)/3_3_place_detail.odb flow/clock_tree.tcl $(ROUTE_COMMON) $(FLOW_COMMON))
	@mkdir -p $(LOG_DIR)
	rm -f $(FLOW_DIR)/4_1_leafless.txt
	@for round in $$(seq 1 $(LEAF_ROUNDS)); do \
		echo "tree stage, round $$round"; \
		env FLOW_RESULTS=$(FLOW_DIR) LEAFLESS_LIST=$(FLOW_DIR)/4_1_leafless.txt LEAFLESS_AIM=$(LEAF_TREE_AIM) LEAFLESS_ROUND=$$round \
			LEAFLESS_ROUNDS=$(LEAF_ROUNDS) LEAFLESS_ROOT_RING=$(LEAF_ROOT_RING) $(if $(LEAF_BARE_LOAD),LEAFLESS_BARE_LOAD=$(LEAF_BARE_LOAD)) \
			$(LAY_OUT) flow/cts.tcl > $(LOG_DIR)/4_1_cts_$$round.log 2>&1; \
		status=$$?; grep -h "^leafless round" $(LOG_DIR)/4_1_cts_$$round.log; \
		if [ $$status -eq 0 ]; then cp $(LOG_DIR)/4_1_cts_$$round.log $(LOG_DIR)/4_1_cts.log; exit 0; fi; \
		if [ $$status -ne 3 ]; then grep -h "FLOW-STOP\|ERROR\|Error" $(LOG_DIR)/4_1_cts_$$round.log | head -20; exit 1; fi; \
	done; exit 1
	$(PYTHON) scripts/check_log.py $(LAYOUT_FAULTS) $(LOG_DIR)/4_1_cts.log
endif

.PHONY: leafless-cts
leafless-cts: $(ECO_FLOW)/1_synth.v
	$(LEAF_MAKE) $(LEAF_FLOW)/4_1_cts.odb

# release 1.3's trunk widening as a stage of this layout: the clock figures of the finished layout and
# the ways that set its insertion and skew, the segments that take the rule's width as they lie, and
# the widened layout, kept only if no clock or trunk figure is worse than before
LEAF_TRUNK := $(LEAF_DIR)/trunk
LEAF_START := $(LEAF_TRUNK)/start
LEAF_LOGS := $(LEAF_TRUNK)/logs
LEAF_LAYOUT := $(addprefix $(LEAF_TRUNK)/,final.odb final.def final.gds)
LEAF_WAYS = $(foreach corner,$(CLOCK_CORNERS),$(LEAF_START)/clocks/$(corner)_ways.txt)
LEAF_COMPARE = $(PYTHON) scripts/compare_clocks.py --before $(LEAF_START)/clocks --corners $(CLOCK_CORNERS)

ifneq ($(LEAFLESS),1)
$(addprefix $(LEAF_FLOW)/,final.odb final.def final.gds) &: $(ECO_FLOW)/1_synth.v $(ECO_SRC)/rtl.done FORCE
	$(LEAF_MAKE) $@

$(LEAF_START)/clocks.done: $(call sums,$(LEAF_FLOW)/final.odb scripts/check_clocks.tcl $(TECH_VIEWS))
	$(call trunk_clocks,$(LEAF_FLOW),final,$(LEAF_START)/clocks)
	$(PYTHON) scripts/compare_clocks.py --before $(LEAF_START)/clocks --after $(LEAF_START)/clocks --corners $(CLOCK_CORNERS) \
		> $(LEAF_START)/clocks_read.txt
	tail -1 $(LEAF_START)/clocks_read.txt
	ls $(LEAF_WAYS) > /dev/null
	touch $@

$(LEAF_TRUNK)/8_1_fit.tsv: $(call sums,eco/trunk_fit.tcl $(LEAF_FLOW)/final.odb $(ROUTE_COMMON) $(FLOW_COMMON)) $(LEAF_START)/clocks.done
	@mkdir -p $(LEAF_LOGS) $(LEAF_TRUNK)/reports
	FLOW_RESULTS=$(LEAF_FLOW) TRUNK_STAGE=final TRUNK_FIT_OUT=$@ TRUNK_KEEP="$(LEAF_WAYS)" $(LAY_OUT) eco/trunk_fit.tcl \
		> $(LEAF_LOGS)/8_1_fit.log 2>&1 || (grep -h "FLOW-STOP\|ERROR\|Error" $(LEAF_LOGS)/8_1_fit.log | head; exit 1)
	$(PYTHON) scripts/check_log.py $(LAYOUT_FAULTS) $(LEAF_LOGS)/8_1_fit.log
	grep "trunk fit:" $(LEAF_LOGS)/8_1_fit.log

$(LEAF_TRUNK)/8_1_widened.def: $(LEAF_TRUNK)/8_1_fit.tsv $(call sums,eco/widen_def.py $(LEAF_FLOW)/final.def)
	$(PYTHON) eco/widen_def.py --def $(LEAF_FLOW)/final.def --segments $< --out $@

$(LEAF_LAYOUT) &: $(LEAF_TRUNK)/8_1_widened.def $(call sums,eco/trunk_rule.tcl flow/merge_gds.py $(ROUTE_COMMON) $(FLOW_COMMON))
	rm -f $(LEAF_LAYOUT)
	FLOW_RESULTS=$(LEAF_TRUNK) TRUNK_CANDIDATE=$(TRUNK_CANDIDATE) TRUNK_DEF=$< $(LAY_OUT) eco/trunk_rule.tcl \
		> $(LEAF_LOGS)/8_1_trunk_rule.log 2>&1 || (grep -h "FLOW-STOP\|ERROR\|Error" $(LEAF_LOGS)/8_1_trunk_rule.log | head; exit 1)
	$(PYTHON) scripts/check_log.py $(LAYOUT_FAULTS) $(LEAF_LOGS)/8_1_trunk_rule.log
	$(call trunk_clocks,$(LEAF_TRUNK),$(TRUNK_CANDIDATE),$(LEAF_TRUNK)/guard)
	@if ! $(LEAF_COMPARE) --after $(LEAF_TRUNK)/guard > $(LEAF_TRUNK)/reports/8_1_guard.txt; then \
		grep "worse\|FAIL" $(LEAF_TRUNK)/reports/8_1_guard.txt | cut -c1-300; \
		rm -f $(addprefix $(LEAF_TRUNK)/$(TRUNK_CANDIDATE),.odb .def .gds); exit 1; fi
	tail -1 $(LEAF_TRUNK)/reports/8_1_guard.txt
	for kind in odb def gds; do cp $(LEAF_TRUNK)/$(TRUNK_CANDIDATE).$$kind $(LEAF_TRUNK)/final.$$kind; done
endif

.PHONY: leafless-layout
leafless-layout: $(LEAF_LAYOUT)

# the stage's own counts at the estimate's unit prices, from its round logs
.PHONY: leafless-reprice
leafless-reprice: $(LEAF_PRE)/ways/classes.txt
	$(PYTHON) scripts/leafless_estimate.py --liberty $(TT_LIB) --ways $(LEAF_PRE)/ways --base-mw $(LEAF_BASE_MW) --bound-mw $(LEAF_BOUND_MW) \
		--stage-log $$(ls -v $(LEAF_FLOW)/logs/4_1_cts_*.log) | tee $(LEAF_DIR)/reprice.txt; exit $${PIPESTATUS[0]}

# in CI: the configuration against the lock and its design description; its bench is release 1.2's
.PHONY: leafless-function
leafless-function: $(ECO_SRC)/bench.done
	signoff run signoff/iecc-leafless.toml --only lock,design --out build/signoff/leafless-function
