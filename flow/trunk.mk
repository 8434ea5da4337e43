# The flow's last stage: narrow clock trunk segments on met3 and met4 of the finished layout take the
# trunk rule's width where it fits as they lie, and the widened layout is the hand-off layout. It is
# kept only if no clock or trunk figure is worse than the finished layout's. Included after
# flow/route.mk and flow/own_checks.mk, whose layout and checks it reads.

TRUNK_DIR := build/trunk
TRUNK_FLOW := $(TRUNK_DIR)/flow
TRUNK_START := $(TRUNK_DIR)/start
TRUNK_CHECKS := $(TRUNK_DIR)/checks
TRUNK_VIEWS := $(TRUNK_DIR)/views
TRUNK_LOGS := $(TRUNK_FLOW)/logs
TRUNK_CANDIDATE := 8_1_trunk_rule
TRUNK_LAYOUT := $(addprefix $(TRUNK_FLOW)/,final.odb final.def final.gds)
TRUNK_WAYS = $(foreach corner,$(CLOCK_CORNERS),$(TRUNK_START)/clocks/$(corner)_ways.txt)

# the clock check at every corner on a layout: FLOW_RESULTS STAGE OUT
define trunk_clocks
	@mkdir -p $(3)
	@for corner in $(CLOCK_CORNERS); do \
		env FLOW_RESULTS=$(1) CHECK_STAGE=$(2) CHECK_CORNER=$$corner CHECK_OUT=$(3) $(CLOCK_LIMITS) $(LAY_OUT) scripts/check_clocks.tcl \
			> $(3)/$$corner.log 2>&1 & \
	done; wait
endef

# every clock and trunk figure of the widened layout against the finished layout's. Insertion may
# come out up to 5 ps later, the cost of the rule's width on the ways that set it (review row F5):
# widened register clock trunk segments added 3 ps to that clock's insertion on one layout.
TRUNK_COMPARE = $(PYTHON) scripts/compare_clocks.py --before $(TRUNK_START)/clocks --corners $(CLOCK_CORNERS) \
	--insertion-tolerance 0.005

ifneq ($(FLOW_DIR),$(TRUNK_FLOW))
# the finished layout's clock figures, and the ways that set its insertion and skew; the check fails
# there on the listed misses, so the comparison of the logs with themselves shows that every figure
# was read
$(TRUNK_START)/clocks.done: $(call sums,$(FLOW_DIR)/final.odb scripts/check_clocks.tcl $(TECH_VIEWS))
	$(call trunk_clocks,$(FLOW_DIR),final,$(TRUNK_START)/clocks)
	$(PYTHON) scripts/compare_clocks.py --before $(TRUNK_START)/clocks --after $(TRUNK_START)/clocks --corners $(CLOCK_CORNERS) \
		> $(TRUNK_START)/clocks_read.txt
	tail -1 $(TRUNK_START)/clocks_read.txt
	ls $(TRUNK_WAYS) > /dev/null
	touch $@

# the segments that take the rule's width as they lie
$(TRUNK_FLOW)/8_1_fit.tsv: $(call sums,eco/trunk_fit.tcl $(FLOW_DIR)/final.odb $(ROUTE_COMMON) $(FLOW_COMMON)) $(TRUNK_START)/clocks.done
	@mkdir -p $(TRUNK_LOGS) $(TRUNK_FLOW)/reports
	FLOW_RESULTS=$(FLOW_DIR) TRUNK_STAGE=final TRUNK_FIT_OUT=$@ TRUNK_KEEP="$(TRUNK_WAYS)" $(LAY_OUT) eco/trunk_fit.tcl \
		> $(TRUNK_LOGS)/8_1_fit.log 2>&1 || (grep -h "FLOW-STOP\|ERROR\|Error" $(TRUNK_LOGS)/8_1_fit.log | head; exit 1)
	$(PYTHON) scripts/check_log.py $(LAYOUT_FAULTS) $(TRUNK_LOGS)/8_1_fit.log
	grep "trunk fit:" $(TRUNK_LOGS)/8_1_fit.log

$(TRUNK_FLOW)/8_1_widened.def: $(TRUNK_FLOW)/8_1_fit.tsv $(call sums,eco/widen_def.py $(FLOW_DIR)/final.def)
	$(PYTHON) eco/widen_def.py --def $(FLOW_DIR)/final.def --segments $< --out $@

# the widened layout; it becomes the final one only if no clock or trunk figure is worse, and is
# taken away otherwise
$(TRUNK_LAYOUT) &: $(TRUNK_FLOW)/8_1_widened.def $(call sums,eco/trunk_rule.tcl flow/merge_gds.py $(ROUTE_COMMON) $(FLOW_COMMON))
	rm -f $(TRUNK_LAYOUT)
	FLOW_RESULTS=$(TRUNK_FLOW) TRUNK_CANDIDATE=$(TRUNK_CANDIDATE) TRUNK_DEF=$< $(LAY_OUT) eco/trunk_rule.tcl \
		> $(TRUNK_LOGS)/8_1_trunk_rule.log 2>&1 || (grep -h "FLOW-STOP\|ERROR\|Error" $(TRUNK_LOGS)/8_1_trunk_rule.log | head; exit 1)
	$(PYTHON) scripts/check_log.py $(LAYOUT_FAULTS) $(TRUNK_LOGS)/8_1_trunk_rule.log
	$(call trunk_clocks,$(TRUNK_FLOW),$(TRUNK_CANDIDATE),$(TRUNK_FLOW)/guard)
	@if ! $(TRUNK_COMPARE) --after $(TRUNK_FLOW)/guard > $(TRUNK_FLOW)/reports/8_1_guard.txt; then \
		grep "worse\|FAIL" $(TRUNK_FLOW)/reports/8_1_guard.txt | cut -c1-300; \
		rm -f $(addprefix $(TRUNK_FLOW)/$(TRUNK_CANDIDATE),.odb .def .gds); exit 1; fi
	tail -1 $(TRUNK_FLOW)/reports/8_1_guard.txt
	for kind in odb def gds; do cp $(TRUNK_FLOW)/$(TRUNK_CANDIDATE).$$kind $(TRUNK_FLOW)/final.$$kind; done
endif

# the hand-off layout's views and own checks by the flow's rules, with the finished layout's scan
# chains, which the stage keeps; its final database is never remade by those rules
TRUNK_KEPT := 2_4_scan.odb 3_2_scan_chains.odb reports/scan_chains.tsv
TRUNK_OLD := $(addprefix -o ,$(TRUNK_LAYOUT) $(addprefix $(TRUNK_FLOW)/,$(TRUNK_KEPT)))
TRUNK_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(TRUNK_FLOW) VIEWS_DIR=$(TRUNK_VIEWS) CHECK_DIR=$(TRUNK_CHECKS) $(TRUNK_OLD)

.PHONY: trunk-layout trunk-kept trunk-views trunk-views-check trunk-own-checks trunk-own-check-faults trunk-route-image

trunk-layout: $(TRUNK_LAYOUT)

trunk-kept: $(TRUNK_LAYOUT)
	@mkdir -p $(TRUNK_FLOW)/reports
	for kept in $(TRUNK_KEPT); do ln -sfnr $(FLOW_DIR)/$$kept $(TRUNK_FLOW)/$$kept; done

trunk-views: trunk-kept
	$(TRUNK_MAKE) view-files

# the README's picture: the hand-off layout with its wires
trunk-route-image: trunk-kept
	$(TRUNK_MAKE) runs/iecc_routed.png

# the hand-off layout's timing models against flat timing with its sign-off's parasitics
trunk-views-check: trunk-kept
	$(TRUNK_MAKE) VIEW_CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/%.spef VIEW_CHECK_REPORT=$(SIGNOFF_OUT)/report.json views-check

trunk-own-checks: trunk-kept $(BENCH_DESIGN)
	@failed=""; \
	$(TRUNK_MAKE) OWN_DESIGN=$(BENCH_DESIGN) own-checks || failed="$$failed own-checks"; \
	$(TRUNK_COMPARE) --after $(TRUNK_CHECKS)/clocks > $(TRUNK_CHECKS)/clocks_compared.txt || failed="$$failed clock-comparison"; \
	tail -1 $(TRUNK_CHECKS)/clocks_compared.txt; \
	if [ -n "$$failed" ]; then echo "hand-off own checks failed:$$failed"; exit 1; fi

# the comparison is seen to stop on a worse log: insertion, register clock pin edge, trunk figures
trunk-own-check-faults:
	@mkdir -p $(TRUNK_CHECKS)/faults/clocks
	cp $(TRUNK_CHECKS)/clocks/*.log $(TRUNK_CHECKS)/faults/clocks/
	sed -i -f tests/cases/clock_compare_faults.sed $(TRUNK_CHECKS)/faults/clocks/ss_100C_1v60.log $(TRUNK_CHECKS)/faults/clocks/tt_025C_1v80.log
	@if $(TRUNK_COMPARE) --after $(TRUNK_CHECKS)/faults/clocks > $(TRUNK_CHECKS)/faults/clocks_compared.txt 2>&1; then \
		echo "the clock comparison passed a worse layout"; exit 1; fi
	@grep -E "^FAIL clock comparison" $(TRUNK_CHECKS)/faults/clocks_compared.txt | cut -c1-300
	@for figure in "ss_100C_1v60 func clk insertion ns" "tt_025C_1v80 func clk clock pin slew ns" "narrowed trunk nets" \
		"trunk nets off met3 and met4" "longest of the trunk segments off met3 and met4 um" "shapes within the rule's spacing of trunk wire"; do \
		grep -q "$$figure: .* (worse)" $(TRUNK_CHECKS)/faults/clocks_compared.txt || { echo "the comparison missed: $$figure"; exit 1; }; done
	@echo "the clock comparison stopped on every planted regression"
views: trunk-views
