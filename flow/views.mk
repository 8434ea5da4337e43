# views of the routed block for chip integration; included after flow/flow.mk and flow/route.mk

VIEWS_DIR ?= build/views
VIEW_LOG_DIR := $(VIEWS_DIR)/logs
VIEW_SUM_DIR := $(VIEWS_DIR)/sums
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_SESSION := flow/write_views.tcl flow/common.tcl flow/settings.tcl $(FLOW_DIR)/final.odb $(TECH_VIEWS)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v) $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)

# The views take the routed layout as it stands and never start a flow stage, so their checksums
# name no rule for the files they sum and are kept apart from the flow's.
view_sums = $(addprefix $(VIEW_SUM_DIR)/,$(addsuffix .md5,$(1)))

$(VIEW_SUM_DIR)/%.md5: FORCE
	@test -s $* || (echo "view input $* is missing or empty"; exit 1)
	@mkdir -p $(dir $@)
	@md5sum $* | cmp -s - $@ 2>/dev/null || md5sum $* > $@

.PRECIOUS: $(VIEW_SUM_DIR)/%.md5

# one session of flow/write_views.tcl: its variables, its log
define write_view
	@mkdir -p $(VIEW_LOG_DIR)
	@rm -f $@
	env FLOW_RESULTS=$(FLOW_DIR) VIEW_DIR=$(VIEWS_DIR) $(1) $(LAY_OUT) flow/write_views.tcl > $(VIEW_LOG_DIR)/$(2).log 2>&1 \
		|| (rm -f $@; grep -h "FLOW-STOP\|ERROR\|Error" $(VIEW_LOG_DIR)/$(2).log | head; exit 1)
	$(PYTHON) scripts/check_log.py $(LAYOUT_FAULTS) $(VIEW_LOG_DIR)/$(2).log || (rm -f $@; exit 1)
	@test -s $@ || (echo "$@ was not written"; exit 1)
endef

$(VIEWS_DIR)/$(TOP).gds: $(call view_sums,$(FLOW_DIR)/final.gds)
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/final.gds $@
	@test -s $@ || (echo "$@ was not written"; exit 1)

$(VIEWS_DIR)/$(TOP).lef: $(call view_sums,$(VIEW_SESSION))
	$(call write_view,VIEW_KIND=lef,lef)

$(VIEWS_DIR)/$(TOP).v: $(call view_sums,$(VIEW_SESSION))
	$(call write_view,VIEW_KIND=netlist,netlist)

$(VIEW_SPEFS): $(VIEWS_DIR)/$(TOP)_%.spef: $(call view_sums,$(VIEW_SESSION))
	$(call write_view,VIEW_KIND=spef VIEW_CORNER=$*,spef_$*)

# each corner's timing model in a session of its own, on that corner's parasitics
$(VIEW_LIBS): $(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_%.spef $(call view_sums,$(VIEW_SESSION) constraints/func.sdc constraints/grade.sdc)
	$(call write_view,VIEW_KIND=model VIEW_CORNER=$*,model_$*)

$(VIEW_SDCS): $(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEW_SPEFS) $(call view_sums,$(VIEW_SESSION) constraints/%.sdc constraints/grade.sdc)
	$(call write_view,VIEW_KIND=sdc VIEW_MODE=$*,sdc_$*)

.PHONY: views view-files views-gds views-lef views-netlist views-spef views-lib views-sdc

# the routed layout is brought up to date first, then packaged
views: $(FINAL_VIEWS)
	$(MAKE) --no-print-directory view-files

view-files: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

views-gds: $(VIEWS_DIR)/$(TOP).gds
views-lef: $(VIEWS_DIR)/$(TOP).lef
views-netlist: $(VIEWS_DIR)/$(TOP).v
views-spef: $(VIEW_SPEFS)
views-lib: $(VIEW_LIBS)
views-sdc: $(VIEW_SDCS)
