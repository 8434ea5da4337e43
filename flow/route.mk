# Layout stages after detailed placement: clock tree and repair, global and detailed routing, one ECO
# round on the routed design, then fill and the final views. Included after flow/flow.mk, whose stage
# rule, checksums and tool variables these stages share.

ROUTE_COMMON := flow/route_common.tcl flow/route_settings.tcl constraints/func.sdc constraints/shift.sdc constraints/grade.sdc
FINAL_VIEWS := $(FLOW_DIR)/final.def $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds
ROUTE_IMAGE := $(FLOW_DIR)/final.png

# release 2.0's layout has a tree stage of its own, in flow/leafless.mk
ifneq ($(LEAFLESS),1)
$(eval $(call stage,4_1_cts,cts,$(FLOW_DIR)/3_3_place_detail.odb flow/clock_tree.tcl $(ROUTE_COMMON)))
endif
$(eval $(call stage,5_1_route_global,route_global,$(FLOW_DIR)/4_1_cts.odb $(ROUTE_COMMON)))
$(eval $(call stage,5_2_route_detail,route_detail,$(FLOW_DIR)/5_1_route_global.odb $(ROUTE_COMMON)))
$(eval $(call stage,5_3_eco,eco,$(FLOW_DIR)/5_2_route_detail.odb $(ROUTE_COMMON)))
$(eval $(call stage,6_1_finish,finish,$(FLOW_DIR)/5_3_eco.odb flow/merge_gds.py $(ROUTE_COMMON)))

# the final views are written by the finish stage
$(FINAL_VIEWS) &: $(FLOW_DIR)/6_1_finish.odb
	@test -s $(FLOW_DIR)/final.gds && test -s $(FLOW_DIR)/final.def && test -s $(FLOW_DIR)/final.odb

# the routed layout as a picture, wires included
$(ROUTE_IMAGE): $(call sums,$(FLOW_DIR)/final.def flow/route_image.tcl)
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(FLOW_DIR) IMAGE_STAGE=final IMAGE_WIDTH=3000 IMAGE_FILE=$@ \
		openroad -exit flow/route_image.tcl > $(LOG_DIR)/route_image.log 2>&1 || (tail $(LOG_DIR)/route_image.log; exit 1)

# the small picture of the routed layout that the README shows
runs/iecc_routed.png: $(ROUTE_IMAGE)
	convert $(ROUTE_IMAGE) -resize 800x -colors 64 -strip $@

# the clock tree's cells and trunk nets over the floorplan, other cells left out
TREE_IMAGE := $(FLOW_DIR)/final_clock_tree.png

$(TREE_IMAGE): $(call sums,$(FLOW_DIR)/final.def flow/tree_image.tcl)
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(FLOW_DIR) IMAGE_STAGE=final IMAGE_WIDTH=3000 IMAGE_FILE=$@ \
		openroad -exit flow/tree_image.tcl > $(LOG_DIR)/tree_image.log 2>&1 || (tail $(LOG_DIR)/tree_image.log; exit 1)

runs/iecc_clock_tree.png: $(TREE_IMAGE)
	convert $(TREE_IMAGE) -resize 1000x -colors 64 -strip $@

.PHONY: cts route-global route-detail eco finish route-image tree-image

cts: $(FLOW_DIR)/4_1_cts.odb
route-global: $(FLOW_DIR)/5_1_route_global.odb
route-detail: $(FLOW_DIR)/5_2_route_detail.odb
eco: $(FLOW_DIR)/5_3_eco.odb
finish: $(FINAL_VIEWS)
route-image: runs/iecc_routed.png
tree-image: runs/iecc_clock_tree.png
