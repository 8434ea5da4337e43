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

# one session of flow/write_views.tcl: its variables, its log, and the tool if not the layout tool
define write_view
	@mkdir -p $(VIEW_LOG_DIR)
	@rm -f $@
	env FLOW_RESULTS=$(FLOW_DIR) VIEW_DIR=$(VIEWS_DIR) $(1) $(or $(3),$(LAY_OUT)) flow/write_views.tcl > $(VIEW_LOG_DIR)/$(2).log 2>&1 \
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

# the parasitics are extracted from the layout as DEF, by the extraction tool of tools/tools.mk
$(VIEW_SPEFS): $(VIEWS_DIR)/$(TOP)_%.spef: $(call view_sums,$(VIEW_SESSION) $(FLOW_DIR)/final.def)
	$(call write_view,VIEW_KIND=spef VIEW_CORNER=$* VIEW_FROM_DEF=1,spef_$*,$(EXTRACT))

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

# Each corner's model against flat timing of the routed layout with the sign-off's parasitics, port by port.
# A model may be stricter than flat timing by any amount, but more lenient by at most the margin, the
# clocks' hold uncertainty. The flat timing is taken afresh each time, since its parasitics come from
# outside the flow, and its worst slacks must be the sign-off's.
VIEW_CHECK_DIR := $(VIEWS_DIR)/check
VIEW_CHECK_SPEF ?= build/signoff/full/parasitics/%.spef
VIEW_CHECK_REPORT ?= build/signoff/full/report.json
VIEW_CHECK_MARGIN := 0.05
VIEW_CHECK_GROUPS := s_axi_ m_axi_ reg_
VIEW_CHECK_FLAT := $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/flat_$(corner).tsv)
VIEW_CHECK = $(PYTHON) scripts/views_check.py --groups $(VIEW_CHECK_GROUPS) --margin $(VIEW_CHECK_MARGIN) \
	--allowed signoff/iecc-common.toml $(if $(VIEW_CHECK_REPORT),--signoff-report $(VIEW_CHECK_REPORT))

$(VIEW_CHECK_FLAT): $(VIEW_CHECK_DIR)/flat_%.tsv: FORCE
	@mkdir -p $(VIEW_CHECK_DIR)
	@rm -f $@
	env FLOW_RESULTS=$(FLOW_DIR) VIEW_CORNER=$* VIEW_CHECK_SPEF=$(subst %,$*,$(VIEW_CHECK_SPEF)) VIEW_CHECK_OUT=$@ \
		$(LAY_OUT) scripts/port_timing.tcl > $(VIEW_CHECK_DIR)/flat_$*.log 2>&1 \
		|| (rm -f $@; grep -h "FLOW-STOP\|ERROR\|Error" $(VIEW_CHECK_DIR)/flat_$*.log | head; exit 1)
	$(PYTHON) scripts/check_log.py $(LAYOUT_FAULTS) $(VIEW_CHECK_DIR)/flat_$*.log || (rm -f $@; exit 1)

.PHONY: views-check views-check-faults

views-check: $(VIEW_LIBS) $(VIEW_CHECK_FLAT)
	$(VIEW_CHECK) $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEW_CHECK_DIR)/flat_$(corner).tsv) \
		| tee $(VIEW_CHECK_DIR)/views_check.txt; exit $${PIPESTATUS[0]}

# the check is seen to stop on a slow model edited by tests/cases/liberty_faults.sed
VIEW_FAULT_CORNER := ss_100C_1v60
VIEW_FAULT_MODEL := $(VIEW_CHECK_DIR)/faults/$(TOP)_$(VIEW_FAULT_CORNER).lib

views-check-faults: $(VIEWS_DIR)/$(TOP)_$(VIEW_FAULT_CORNER).lib $(VIEW_CHECK_DIR)/flat_$(VIEW_FAULT_CORNER).tsv
	@mkdir -p $(dir $(VIEW_FAULT_MODEL))
	sed -f tests/cases/liberty_faults.sed $< > $(VIEW_FAULT_MODEL)
	@! cmp -s $< $(VIEW_FAULT_MODEL) || (echo "liberty_faults.sed changed nothing"; exit 1)
	@if $(VIEW_CHECK) --corner $(VIEW_FAULT_CORNER) $(VIEW_FAULT_MODEL) $(VIEW_CHECK_DIR)/flat_$(VIEW_FAULT_CORNER).tsv \
		> $(VIEW_CHECK_DIR)/faults/views_check.log 2>&1; then echo "views check passed a bad model"; exit 1; fi
	@grep "worst s_axi_awaddr\[0\] " $(VIEW_CHECK_DIR)/faults/views_check.log \
		|| (echo "views check missed the lenient setup of s_axi_awaddr[0]"; exit 1)
	@grep "m_axi_bvalid hold .* missing from the model" $(VIEW_CHECK_DIR)/faults/views_check.log \
		|| (echo "views check missed the hold arcs taken from m_axi_bvalid"; exit 1)
	@echo "views check stopped on its bad model"
