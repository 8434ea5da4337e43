# Release 1.3, the clock trunk rule, made as a metal-only ECO on release 1.2's routed layout: narrow
# trunk segments on met3 and met4 take the rule's width where it fits as they lie. No cell and no
# other net changes. Included after eco/eco.mk, whose layout it starts from.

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

# the ECO's own comparison: every clock and trunk figure of the new layout against the start's
TRUNK_COMPARE = $(PYTHON) scripts/compare_clocks.py --before $(TRUNK_START)/clocks --corners $(CLOCK_CORNERS)

ifeq ($(filter $(FLOW_DIR),$(ECO_FLOW) $(TRUNK_FLOW)),)
# release 1.2's clock figures, and the ways that set its insertion and skew; the check fails there on
# the listed misses, so the comparison of the logs with themselves shows that every figure was read
$(TRUNK_START)/clocks.done: $(call sums,$(ECO_FLOW)/final.odb scripts/check_clocks.tcl $(TECH_VIEWS))
	$(call trunk_clocks,$(ECO_FLOW),final,$(TRUNK_START)/clocks)
	$(PYTHON) scripts/compare_clocks.py --before $(TRUNK_START)/clocks --after $(TRUNK_START)/clocks --corners $(CLOCK_CORNERS) \
		> $(TRUNK_START)/clocks_read.txt
	tail -1 $(TRUNK_START)/clocks_read.txt
	ls $(TRUNK_WAYS) > /dev/null
	touch $@

# the segments that take the rule's width as they lie
$(TRUNK_FLOW)/8_1_fit.tsv: $(call sums,eco/trunk_fit.tcl $(ECO_FLOW)/final.odb $(ROUTE_COMMON) $(FLOW_COMMON)) $(TRUNK_START)/clocks.done
	@mkdir -p $(TRUNK_LOGS) $(TRUNK_FLOW)/reports
	FLOW_RESULTS=$(ECO_FLOW) TRUNK_STAGE=final TRUNK_FIT_OUT=$@ TRUNK_KEEP="$(TRUNK_WAYS)" $(LAY_OUT) eco/trunk_fit.tcl \
		> $(TRUNK_LOGS)/8_1_fit.log 2>&1 || (grep -h "FLOW-STOP\|ERROR\|Error" $(TRUNK_LOGS)/8_1_fit.log | head; exit 1)
	$(PYTHON) scripts/check_log.py $(LAYOUT_FAULTS) $(TRUNK_LOGS)/8_1_fit.log
	grep "trunk fit:" $(TRUNK_LOGS)/8_1_fit.log

$(TRUNK_FLOW)/8_1_widened.def: $(TRUNK_FLOW)/8_1_fit.tsv $(call sums,eco/widen_def.py $(ECO_FLOW)/final.def)
	$(PYTHON) eco/widen_def.py --def $(ECO_FLOW)/final.def --segments $< --out $@

# the trial: the same widening on the root's nets alone, within 250 um of the root inverter, judged
# by the same guard; its layout is not used further
TRUNK_TRIAL := $(TRUNK_DIR)/trial
$(TRUNK_TRIAL)/guard.txt: $(call sums,eco/trunk_fit.tcl eco/widen_def.py eco/trunk_rule.tcl $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def) $(TRUNK_START)/clocks.done
	@mkdir -p $(TRUNK_TRIAL)/reports
	FLOW_RESULTS=$(ECO_FLOW) TRUNK_STAGE=final TRUNK_FIT_OUT=$(TRUNK_TRIAL)/fit.tsv TRUNK_KEEP="$(TRUNK_WAYS)" TRUNK_REACH=250 \
		$(LAY_OUT) eco/trunk_fit.tcl > $(TRUNK_TRIAL)/fit.log 2>&1
	grep "trunk fit:" $(TRUNK_TRIAL)/fit.log
	$(PYTHON) eco/widen_def.py --def $(ECO_FLOW)/final.def --segments $(TRUNK_TRIAL)/fit.tsv --out $(TRUNK_TRIAL)/widened.def
	FLOW_RESULTS=$(TRUNK_TRIAL) TRUNK_CANDIDATE=trial TRUNK_DEF=$(TRUNK_TRIAL)/widened.def $(LAY_OUT) eco/trunk_rule.tcl \
		> $(TRUNK_TRIAL)/trunk_rule.log 2>&1
	$(call trunk_clocks,$(TRUNK_TRIAL),trial,$(TRUNK_TRIAL)/clocks)
	$(TRUNK_COMPARE) --after $(TRUNK_TRIAL)/clocks > $(TRUNK_TRIAL)/compared.txt
	mv $(TRUNK_TRIAL)/compared.txt $@

# the widened layout; it becomes the final one only if no clock or trunk figure is worse than release
# 1.2's, and is taken away otherwise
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

# the trunk's segments by class on both layouts, for the record, and pictures of the root's area and
# of one widened segment away from it
TRUNK_SEGMENTS := $(TRUNK_DIR)/segments
$(TRUNK_SEGMENTS)/start.tsv: $(call sums,scripts/trunk_segments.tcl $(ECO_FLOW)/final.odb)
	@mkdir -p $(TRUNK_SEGMENTS)
	FLOW_RESULTS=$(ECO_FLOW) TRUNK_STAGE=final TRUNK_OUT=$@ $(LAY_OUT) scripts/trunk_segments.tcl > $(TRUNK_SEGMENTS)/start.log 2>&1
	tail -1 $(TRUNK_SEGMENTS)/start.log

$(TRUNK_SEGMENTS)/final.tsv: $(call sums,scripts/trunk_segments.tcl $(TRUNK_FLOW)/final.odb)
	@mkdir -p $(TRUNK_SEGMENTS)
	FLOW_RESULTS=$(TRUNK_FLOW) TRUNK_STAGE=final TRUNK_OUT=$@ $(LAY_OUT) scripts/trunk_segments.tcl > $(TRUNK_SEGMENTS)/final.log 2>&1
	tail -1 $(TRUNK_SEGMENTS)/final.log

runs/trunk_root.png: $(TRUNK_SEGMENTS)/start.tsv $(TRUNK_SEGMENTS)/final.tsv $(call sums,scripts/trunk_picture.py)
	klayout -zz -r scripts/trunk_picture.py -rd before=$(TRUNK_SEGMENTS)/start.tsv -rd after=$(TRUNK_SEGMENTS)/final.tsv \
		-rd x=$$(cut -d' ' -f1 $(TRUNK_SEGMENTS)/final.root) -rd y=$$(cut -d' ' -f2 $(TRUNK_SEGMENTS)/final.root) -rd size=600 \
		-rd out=$(TRUNK_SEGMENTS)/root.png
	convert $(TRUNK_SEGMENTS)/root.png -resize 500x -colors 16 -strip $@

# a widened met3 segment 890 um from the root
TRUNK_SAMPLE_NET := clock_branch5_repeater_325_out
TRUNK_SAMPLE_AREA := 780 790 812 812
runs/trunk_sample.png: $(call sums,$(TRUNK_FLOW)/final.def eco/trunk_image.tcl)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TRUNK_FLOW)/final.def IMAGE_NET='$(TRUNK_SAMPLE_NET)' IMAGE_AREA="$(TRUNK_SAMPLE_AREA)" \
		IMAGE_WIDTH=1000 IMAGE_FILE=$(TRUNK_SEGMENTS)/sample.png openroad -gui eco/trunk_image.tcl > $(TRUNK_SEGMENTS)/sample.log 2>&1 \
		|| (tail $(TRUNK_SEGMENTS)/sample.log; exit 1)
	convert $(TRUNK_SEGMENTS)/sample.png -resize 500x -colors 64 -strip $@

.PHONY: trunk-pictures
trunk-pictures: runs/trunk_root.png runs/trunk_sample.png

# the ECO layout's views and own checks by release 1.1's rules, with its scan chains, which the
# ECOs keep; its final database is never remade by those rules
TRUNK_KEPT := 2_4_scan.odb 3_2_scan_chains.odb reports/scan_chains.tsv
TRUNK_OLD := $(addprefix -o ,$(TRUNK_LAYOUT) $(addprefix $(TRUNK_FLOW)/,$(TRUNK_KEPT)))
TRUNK_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(TRUNK_FLOW) VIEWS_DIR=$(TRUNK_VIEWS) CHECK_DIR=$(TRUNK_CHECKS) $(TRUNK_OLD)

.PHONY: trunk-function trunk-trial trunk-kept trunk-layout trunk-views trunk-views-check trunk-own-checks trunk-own-check-faults trunk-image

trunk-layout: $(TRUNK_LAYOUT)

# in CI: the configuration against the lock and its design description; its bench is release 1.2's
trunk-function: $(ECO_SRC)/bench.done
	signoff run signoff/iecc-trunk.toml --only lock,design --out build/signoff/trunk-function
trunk-trial: $(TRUNK_TRIAL)/guard.txt

trunk-kept: $(TRUNK_LAYOUT)
	@mkdir -p $(TRUNK_FLOW)/reports
	for kept in $(TRUNK_KEPT); do ln -sfnr $(FLOW_DIR)/$$kept $(TRUNK_FLOW)/$$kept; done

trunk-views: trunk-kept
	$(TRUNK_MAKE) view-files

# the README's picture: the hand-off layout with its wires
.PHONY: trunk-route-image
trunk-route-image: trunk-kept
	$(TRUNK_MAKE) runs/iecc_routed.png

# the ECO's timing models against flat timing with its sign-off's parasitics
trunk-views-check: trunk-kept
	$(TRUNK_MAKE) VIEW_CHECK_SPEF=$(TRUNK_SIGNOFF_OUT)/parasitics/%.spef VIEW_CHECK_REPORT=$(TRUNK_SIGNOFF_OUT)/report.json views-check

trunk-own-checks: trunk-kept $(ECO_SRC)/bench.done
	@failed=""; \
	$(TRUNK_MAKE) OWN_DESIGN=$(ECO_SRC)/design.json own-checks || failed="$$failed own-checks"; \
	$(TRUNK_COMPARE) --after $(TRUNK_CHECKS)/clocks > $(TRUNK_CHECKS)/clocks_compared.txt || failed="$$failed clock-comparison"; \
	tail -1 $(TRUNK_CHECKS)/clocks_compared.txt; \
	if [ -n "$$failed" ]; then echo "ECO own checks failed:$$failed"; exit 1; fi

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
