# included after flow/flow.mk and flow/route.mk, whose stages and variables the checks use

CHECK_DIR := build/checks
CHECK_STAGE ?= final
CHECK_DATABASE := $(FLOW_DIR)/$(CHECK_STAGE).odb
CHECK_NETLIST := $(CHECK_DIR)/$(CHECK_STAGE).v
KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS := $(KIT_MODELS)/primitives.v $(KIT_MODELS)/sky130_fd_sc_hd.v
SRAM_MODELS := $(foreach sram,$(SRAMS),models/$(sram).v)
RTL_MODELS := $(wildcard models/*.v)
# the design description whose rtl and bench the simulations take; an ECO names its patched copy's
OWN_DESIGN ?= design.json
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(OWN_DESIGN)"))["bench"]["files"]))')
BENCH_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(OWN_DESIGN)"))["bench"]["top"])')

# the specification's limits
SCAN_CHAIN_COUNT := 17
CLOCK_CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
IDLE_POWER_LIMIT := 0.15
POWER_CORNER := tt_025C_1v80
# the specification's 44% is a starting utilization, held at the floorplan with scan flops and taps
UTILIZATION_STAGES := 2_4_scan

# Pin access takes a trunk net down to met1 and met2 and may jog at the default width, so single segments
# up to 2 um are allowed off the trunk layers and rule. The planned 44% is read as two points either way.
CLOCK_LIMITS := CLOCK_SKEW_LIMIT=0.6 CLOCK_INSERTION_LIMIT=3.5 CLOCK_SLEW_LIMIT=0.40 \
	CLOCK_TRUNK_LAYERS="met3 met4" CLOCK_TRUNK_WIDTH=0.6 CLOCK_TRUNK_STUB=2.0
UTILIZATION_LIMITS := UTILIZATION_TARGET=44 UTILIZATION_TOLERANCE=2

OWN_CHECKS := own-check-scan own-check-reset own-check-clocks own-check-power own-check-utilization own-check-descriptor

.PHONY: own-checks own-check-faults $(OWN_CHECKS)

# every check runs, and the target fails if any of them failed; the inputs are brought up to date
# here once, so that no check makes the flow again (make does not pass -o on to the checks)
OWN_INPUTS := $(CHECK_DATABASE) $(FLOW_DIR)/3_2_scan_chains.odb $(foreach stage,$(UTILIZATION_STAGES),$(FLOW_DIR)/$(stage).odb)

own-checks: $(OWN_INPUTS) $(TECH_VIEWS)
	@failed=""; for check in $(OWN_CHECKS); do \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(addprefix -o ,$(OWN_INPUTS) $(TECH_VIEWS)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "every own check passed"

# simulation netlist of the checked database, scan ports kept
$(CHECK_NETLIST): $(call sums,$(CHECK_DATABASE) scripts/write_check_netlist.tcl)
	@mkdir -p $(CHECK_DIR)
	FLOW_RESULTS=$(FLOW_DIR) CHECK_STAGE=$(CHECK_STAGE) CHECK_NETLIST=$@ $(LAY_OUT) scripts/write_check_netlist.tcl > $(CHECK_DIR)/netlist.log 2>&1 || (tail $(CHECK_DIR)/netlist.log; exit 1)
	$(PYTHON) scripts/check_log.py $(LAYOUT_FAULTS) $(CHECK_DIR)/netlist.log

# a pattern through every chain, out after exactly the chain's length
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --chains $(REPORT_DIR)/scan_chains.tsv --expect $(SCAN_CHAIN_COUNT) \
	--models $(CELL_MODELS) $(SRAM_MODELS) --options "$(GATE_LEVEL_OPTIONS)"

own-check-scan: $(CHECK_NETLIST) $(FLOW_DIR)/3_2_scan_chains.odb
	$(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --out $(CHECK_DIR)/scan --simulate "$(call simulate,$(CHECK_DIR)/scan/files.f,scan_shift_tb)" \
		| tee $(CHECK_DIR)/scan.txt; exit $${PIPESTATUS[0]}

# control outputs known from the end of each minimum reset on, four-state, on the rtl
RESET_OUTPUTS = $(PYTHON) scripts/reset_outputs.py --design $(OWN_DESIGN) --models $(RTL_MODELS)

own-check-reset:
	@mkdir -p $(CHECK_DIR)
	$(RESET_OUTPUTS) --out $(CHECK_DIR)/reset --simulate "$(call simulate,$(CHECK_DIR)/reset/files.f,reset_outputs_tb)" \
		| tee $(CHECK_DIR)/reset.txt; exit $${PIPESTATUS[0]}

# skew, insertion and slew at every corner and mode, and the trunk rule, on the extracted layout
CHECK_CLOCKS = env FLOW_RESULTS=$(FLOW_DIR) CHECK_STAGE=$(CHECK_STAGE) $(CLOCK_LIMITS) $(LAY_OUT) scripts/check_clocks.tcl

own-check-clocks: $(CHECK_DATABASE) $(TECH_VIEWS)
	@mkdir -p $(CHECK_DIR)/clocks
	@failed=""; for corner in $(CLOCK_CORNERS); do \
		echo "clocks at $$corner"; \
		CHECK_CORNER=$$corner CHECK_OUT=$(CHECK_DIR)/clocks $(CHECK_CLOCKS) > $(CHECK_DIR)/clocks/$$corner.log 2>&1 || failed="$$failed $$corner"; \
		grep -E "^(PASS|FAIL|FLOW-STOP)|insertion|clock slew at most|even count of inverters|trunk:" $(CHECK_DIR)/clocks/$$corner.log | cut -c1-400; \
	done; \
	if [ -n "$$failed" ]; then echo "clock targets missed at$$failed"; exit 1; fi

# idle standard-cell power against full load, from the workload's windows on the netlist
IDLE_POWER = $(PYTHON) scripts/idle_power.py --options "$(GATE_LEVEL_OPTIONS)" --bench-top $(BENCH_TOP) --limit $(IDLE_POWER_LIMIT) \
	--layout "env FLOW_RESULTS=$(FLOW_DIR) CHECK_STAGE=$(CHECK_STAGE) CHECK_CORNER=$(POWER_CORNER) $(LAY_OUT)"

own-check-power: $(CHECK_NETLIST)
	$(IDLE_POWER) --sources $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_NETLIST) $(BENCH_FILES) --out $(CHECK_DIR)/power \
		--simulate "$(call simulate,$(CHECK_DIR)/power/run.f,power_activity)" | tee $(CHECK_DIR)/power.txt; exit $${PIPESTATUS[0]}

# cell and macro area over the core, at the floorplan and after placement
CHECK_UTILIZATION = env FLOW_RESULTS=$(FLOW_DIR) $(UTILIZATION_LIMITS) $(LAY_OUT) scripts/check_utilization.tcl

own-check-utilization: $(foreach stage,$(UTILIZATION_STAGES),$(FLOW_DIR)/$(stage).odb)
	@mkdir -p $(CHECK_DIR)
	@for stage in $(UTILIZATION_STAGES); do \
		CHECK_STAGE=$$stage $(CHECK_UTILIZATION) > $(CHECK_DIR)/utilization_$$stage.log 2>&1; status=$$?; \
		grep -E "^(PASS|FLOW-STOP)|cells .* macros" $(CHECK_DIR)/utilization_$$stage.log; \
		[ $$status -eq 0 ] || exit 1; \
	done

# the descriptor macro's port 0 address and write data from flops without reset, on the netlist
STATIC_TIMER := sta -no_splash -exit
CHECK_DESCRIPTOR = $(STATIC_TIMER) scripts/descriptor_port.tcl

own-check-descriptor: $(CHECK_NETLIST) $(TECH_VIEWS)
	PORT_NETLIST=$(CHECK_NETLIST) $(CHECK_DESCRIPTOR) > $(CHECK_DIR)/descriptor.log 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL)|descriptor port 0:" $(CHECK_DIR)/descriptor.log; \
		grep -q "^PASS descriptor port 0" $(CHECK_DIR)/descriptor.log && [ $$status -eq 0 ]

# each check is seen to stop on a bad input of tests/cases
OWN_FAULT_DIR := $(CHECK_DIR)/faults

define own_fault
	@echo "fault case $(1)"
	@if $(2) > $(OWN_FAULT_DIR)/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q "$(3)" $(OWN_FAULT_DIR)/$(1).log || (echo "$(1): stopped without '$(3)'"; tail -5 $(OWN_FAULT_DIR)/$(1).log; exit 1)
	@grep -m1 "$(3)" $(OWN_FAULT_DIR)/$(1).log | cut -c1-300
endef

own-check-faults: $(CHECK_NETLIST) $(CHECK_DATABASE) $(FLOW_DIR)/2_4_scan.odb
	@mkdir -p $(OWN_FAULT_DIR)
	sed -f tests/cases/scan_faults.sed $(CHECK_NETLIST) > $(OWN_FAULT_DIR)/scan_faults.v
	@! cmp -s $(CHECK_NETLIST) $(OWN_FAULT_DIR)/scan_faults.v || (echo "scan_faults.sed changed nothing"; exit 1)
	$(call own_fault,scan,$(SCAN_SHIFT) --netlist $(OWN_FAULT_DIR)/scan_faults.v --out $(OWN_FAULT_DIR)/scan \
		--simulate "$(call simulate,$(OWN_FAULT_DIR)/scan/files.f,scan_shift_tb)",FAIL scan shift)
	@grep -E "^ +5 .*FAIL" $(OWN_FAULT_DIR)/scan.log
	sed -f tests/cases/reset_outputs_faults.sed rtl/iecc_axi_mgr.sv > $(OWN_FAULT_DIR)/iecc_axi_mgr.sv
	@! cmp -s rtl/iecc_axi_mgr.sv $(OWN_FAULT_DIR)/iecc_axi_mgr.sv || (echo "reset_outputs_faults.sed changed nothing"; exit 1)
	$(call own_fault,reset,$(RESET_OUTPUTS) --substitute rtl/iecc_axi_mgr.sv $(OWN_FAULT_DIR)/iecc_axi_mgr.sv --out $(OWN_FAULT_DIR)/reset \
		--simulate "$(call simulate,$(OWN_FAULT_DIR)/reset/files.f,reset_outputs_tb)",FAIL reset outputs)
	$(call own_fault,clocks,env CHECK_CORNER=tt_025C_1v80 CHECK_OUT=$(OWN_FAULT_DIR)/clocks CHECK_FAULT=tests/cases/clock_faults.tcl $(CHECK_CLOCKS),clock faults at)
	@for fault in "u_descriptor.u_macro/clk0" "does not carry" "inverted edge" "fault_neighbour beside" "net fault_mixed does not carry"; do \
		grep -E "^FAIL.*$$fault" $(OWN_FAULT_DIR)/clocks.log | cut -c1-200 || { echo "the clock check missed the fault: $$fault"; exit 1; }; \
	done
	$(call own_fault,power,$(IDLE_POWER) --sources $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_NETLIST) $(BENCH_FILES) --out $(OWN_FAULT_DIR)/power \
		--windows tests/cases/idle_power_windows.txt --simulate "$(call simulate,$(OWN_FAULT_DIR)/power/run.f,power_activity)",FAIL idle power)
	$(call own_fault,utilization,env CHECK_STAGE=2_4_scan CHECK_FAULT=tests/cases/utilization_faults.tcl $(CHECK_UTILIZATION),FAIL utilization)
	sed -f tests/cases/descriptor_port_faults.sed $(CHECK_NETLIST) > $(OWN_FAULT_DIR)/descriptor_faults.v
	@! cmp -s $(CHECK_NETLIST) $(OWN_FAULT_DIR)/descriptor_faults.v || (echo "descriptor_port_faults.sed changed nothing"; exit 1)
	$(call own_fault,descriptor,env PORT_NETLIST=$(OWN_FAULT_DIR)/descriptor_faults.v $(CHECK_DESCRIPTOR),FAIL descriptor port 0 address or data)
	@echo "every own check stopped on its bad input"
