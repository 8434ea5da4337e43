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

$(LEAF_PRE)/ways/classes.txt: $(call sums,scripts/way_classes.tcl $(TRUNK_FLOW)/final.odb $(TRUNK_CHECKS)/clocks/ss_100C_1v60.spef)
	@mkdir -p $(LEAF_PRE)
	env FLOW_RESULTS=$(TRUNK_FLOW) CHECK_STAGE=final WAY_OUT=$(LEAF_PRE)/ways WAY_AIM=$(LEAF_AIM) WAY_SETUP_LOSS=$(LEAF_SETUP_LOSS) \
		WAY_REGION_EXTRA=$(LEAF_REGION_EXTRA) WAY_SPEF=$(TRUNK_CHECKS)/clocks/ss_100C_1v60.spef $(LAY_OUT) scripts/way_classes.tcl \
		> $(LEAF_PRE)/ways.log 2>&1 || (tail $(LEAF_PRE)/ways.log; exit 1)
	$(PYTHON) scripts/check_log.py $(LAYOUT_FAULTS) $(LEAF_PRE)/ways.log

$(LEAF_PRE)/estimate.txt: $(LEAF_PRE)/ways/classes.txt scripts/leafless_estimate.py
	$(PYTHON) scripts/leafless_estimate.py --liberty $(TT_LIB) --ways $(LEAF_PRE)/ways --base-mw $(LEAF_BASE_MW) --bound-mw $(LEAF_BOUND_MW) \
		> $@.new || (cat $@.new; exit 1)
	mv $@.new $@
	cat $(LEAF_PRE)/ways/classes.txt $@
