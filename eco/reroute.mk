# Release 1.4, every wire of release 1.3's layout routed again on its cells and placement, the clock
# nets first, by metal alone. Release 1.3 stays buildable, and this stage's layout is written only if
# its guards pass. Included after eco/trunk.mk, whose layout it starts from.

REROUTE_DIR := build/reroute
REROUTE_FLOW := $(REROUTE_DIR)/flow
REROUTE_LOGS := $(REROUTE_FLOW)/logs
REROUTE_START := $(REROUTE_DIR)/start
REROUTE_TRIAL := $(REROUTE_DIR)/trial
REROUTE_LAYOUT := $(addprefix $(REROUTE_FLOW)/,final.odb final.def final.gds)
REROUTE_SCRIPTS := $(ROUTE_COMMON) $(FLOW_COMMON) flow/merge_gds.py

# Release 1.3's global route went into detailed routing 1,369 tracks over the adjusted capacity, and
# a route above that stops before detailed routing.
REROUTE_OVERFLOW_LIMIT := 1369

# Insertion may come out 5 ps later than release 1.3's at each corner: the rule's width on the ways
# that set insertion costs 1 to 2 ps (3.590 against 3.588 ns at ss with every trunk net widened).
REROUTE_INSERTION_TOLERANCE := 0.005

REROUTE_COMPARE = $(PYTHON) scripts/compare_clocks.py --before $(REROUTE_START)/clocks --corners $(CLOCK_CORNERS) \
	--insertion-tolerance $(REROUTE_INSERTION_TOLERANCE)

# one detailed route: FLOW_RESULTS and log
define reroute_detail
	@mkdir -p $(1)/logs $(1)/reports
	FLOW_RESULTS=$(1) $(LAY_OUT) eco/reroute_detail.tcl > $(1)/logs/9_2_reroute_detail.log 2>&1; status=$$?; \
		$(ROUTER_NARROW_TOTALS) $(1)/logs/9_2_reroute_detail.log > $(1)/reports/9_2_narrow_totals.txt; \
		cat $(1)/reports/9_2_narrow_totals.txt; \
		grep -h "FLOW-STOP" $(1)/logs/9_2_reroute_detail.log; exit $$status
	$(PYTHON) scripts/check_log.py $(LAYOUT_FAULTS) $(1)/logs/9_2_reroute_detail.log
endef

ifeq ($(filter $(FLOW_DIR),$(ECO_FLOW) $(TRUNK_FLOW) $(REROUTE_FLOW)),)
# release 1.3's clock and trunk figures, spacing count included, which the stage's layout is held to
$(REROUTE_START)/clocks.done: $(call sums,$(TRUNK_FLOW)/final.odb scripts/check_clocks.tcl $(TECH_VIEWS))
	$(call trunk_clocks,$(TRUNK_FLOW),final,$(REROUTE_START)/clocks)
	$(PYTHON) scripts/compare_clocks.py --before $(REROUTE_START)/clocks --after $(REROUTE_START)/clocks --corners $(CLOCK_CORNERS) \
		> $(REROUTE_START)/clocks_read.txt
	tail -1 $(REROUTE_START)/clocks_read.txt
	touch $@

$(REROUTE_FLOW)/9_0_start.odb: $(call sums,$(TRUNK_FLOW)/final.odb)
	@mkdir -p $(REROUTE_LOGS)
	cp $(TRUNK_FLOW)/final.odb $@

# every routed wire taken off and one global route of all nets
$(REROUTE_FLOW)/9_1_reroute_global.odb: $(call sums,eco/reroute_global.tcl $(REROUTE_FLOW)/9_0_start.odb $(REROUTE_SCRIPTS))
	FLOW_RESULTS=$(REROUTE_FLOW) $(LAY_OUT) eco/reroute_global.tcl > $(REROUTE_LOGS)/9_1_reroute_global.log 2>&1 \
		|| (rm -f $@; grep -h "FLOW-STOP\|ERROR\|Error" $(REROUTE_LOGS)/9_1_reroute_global.log | head; exit 1)
	$(PYTHON) scripts/check_log.py $(LAYOUT_FAULTS) $(REROUTE_LOGS)/9_1_reroute_global.log

# the overflow against the adjusted capacity, read before any detailed route
$(REROUTE_FLOW)/9_1_overflow.txt: $(call sums,$(REROUTE_FLOW)/9_1_reroute_global.odb)
	@rm -f $@
	@overflow=$$(sed -n 's/^9_1_reroute_global: overflow \([0-9]*\) tracks.*/\1/p' $(REROUTE_FLOW)/reports/9_1_reroute_global.txt); \
	if [ -z "$$overflow" ]; then echo "FAIL no overflow figure in $(REROUTE_FLOW)/reports/9_1_reroute_global.txt"; exit 1; fi; \
	if [ "$$overflow" -gt $(REROUTE_OVERFLOW_LIMIT) ]; then \
		echo "FAIL global route overflow $$overflow tracks against the adjusted capacity, above $(REROUTE_OVERFLOW_LIMIT): no detailed route"; exit 1; fi; \
	echo "PASS global route overflow $$overflow tracks against the adjusted capacity, at most $(REROUTE_OVERFLOW_LIMIT)" | tee $@

# the clock nets first, then every signal net in the same run; the routed database is kept for the
# record, and the stamp only when every cell is as it was, with no open, rule violation or antenna
$(REROUTE_FLOW)/9_2_reroute_detail.done: $(REROUTE_FLOW)/9_1_overflow.txt $(call sums,eco/reroute_detail.tcl $(REROUTE_FLOW)/9_1_reroute_global.odb $(REROUTE_SCRIPTS))
	@rm -f $@
	$(call reroute_detail,$(REROUTE_FLOW))
	touch $@

# the layout is kept only if no clock or trunk figure is worse than release 1.3's (insertion within
# its tolerance) and the sign-off's clocks, slack and electrical checks pass on it
$(REROUTE_LAYOUT) &: $(REROUTE_FLOW)/9_2_reroute_detail.done $(REROUTE_START)/clocks.done $(call sums,scripts/compare_clocks.py signoff/iecc-reroute.toml)
	rm -f $(REROUTE_LAYOUT)
	$(call trunk_clocks,$(REROUTE_FLOW),9_2_reroute_detail,$(REROUTE_FLOW)/guard)
	@if ! $(REROUTE_COMPARE) --after $(REROUTE_FLOW)/guard > $(REROUTE_FLOW)/reports/9_2_guard.txt; then \
		grep "worse\|FAIL" $(REROUTE_FLOW)/reports/9_2_guard.txt | cut -c1-300; exit 1; fi
	tail -1 $(REROUTE_FLOW)/reports/9_2_guard.txt
	signoff run signoff/iecc-reroute.toml -D layout=9_2_reroute_detail --only clocks,slack,electrical --out build/signoff/reroute-candidate
	for kind in odb def gds; do cp $(REROUTE_FLOW)/9_2_reroute_detail.$$kind $(REROUTE_FLOW)/final.$$kind; done

# The trial: the same detailed route on the same global route, whatever its overflow, for the record;
# its layout is never used.
$(REROUTE_TRIAL)/9_2_reroute_detail.odb: $(call sums,eco/reroute_detail.tcl $(REROUTE_FLOW)/9_1_reroute_global.odb $(REROUTE_SCRIPTS))
	@mkdir -p $(REROUTE_TRIAL)/reports
	ln -sfnr $(REROUTE_FLOW)/9_1_reroute_global.odb $(REROUTE_TRIAL)/9_1_reroute_global.odb
	cp $(REROUTE_FLOW)/reports/9_1_cells.tsv $(REROUTE_TRIAL)/reports/
	-$(call reroute_detail,$(REROUTE_TRIAL))
	test -s $@

$(REROUTE_TRIAL)/compared.txt: $(REROUTE_TRIAL)/9_2_reroute_detail.odb $(REROUTE_START)/clocks.done
	$(call trunk_clocks,$(REROUTE_TRIAL),9_2_reroute_detail,$(REROUTE_TRIAL)/clocks)
	-$(REROUTE_COMPARE) --after $(REROUTE_TRIAL)/clocks > $@
	tail -1 $@

$(REROUTE_TRIAL)/segments.tsv: $(REROUTE_TRIAL)/9_2_reroute_detail.odb $(call sums,scripts/trunk_segments.tcl)
	FLOW_RESULTS=$(REROUTE_TRIAL) TRUNK_STAGE=9_2_reroute_detail TRUNK_OUT=$@ $(LAY_OUT) scripts/trunk_segments.tcl > $(REROUTE_TRIAL)/segments.log 2>&1
	tail -1 $(REROUTE_TRIAL)/segments.log
endif

.PHONY: reroute reroute-trial reroute-function reroute-picture

# the stage, which stops at the first guard that fails
reroute: $(REROUTE_LAYOUT)

# the trial's clock figures against release 1.3's and its trunk segments by class
reroute-trial: $(REROUTE_TRIAL)/compared.txt $(REROUTE_TRIAL)/segments.tsv $(TRUNK_SEGMENTS)/final.tsv

# in CI: the configuration against the lock and its design description
reroute-function: $(ECO_SRC)/bench.done
	signoff run signoff/iecc-reroute.toml --only lock,design --out build/signoff/reroute-function

# the root's area by class, release 1.3 against the trial
runs/reroute_root.png: $(TRUNK_SEGMENTS)/final.tsv $(REROUTE_TRIAL)/segments.tsv $(call sums,scripts/trunk_picture.py)
	klayout -zz -r scripts/trunk_picture.py -rd before=$(TRUNK_SEGMENTS)/final.tsv -rd after=$(REROUTE_TRIAL)/segments.tsv \
		-rd x=$$(cut -d' ' -f1 $(TRUNK_SEGMENTS)/final.root) -rd y=$$(cut -d' ' -f2 $(TRUNK_SEGMENTS)/final.root) -rd size=600 \
		-rd out=$(REROUTE_TRIAL)/root.png
	convert $(REROUTE_TRIAL)/root.png -resize 500x -colors 16 -strip $@

reroute-picture: runs/reroute_root.png
