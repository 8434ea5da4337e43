# Release 1.2, the held error log, made as an ECO on release 1.1's routed layout. The RTL, testbench
# and model changes are patches, applied to a copy under build/eco/src; the copy's RTL is synthesized
# as the reference of the equivalence check, and eco/error_log.tcl makes the change on the routed
# database. Included after the flow's makefiles, whose stage rules and variables it uses.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_VIEWS := $(ECO_DIR)/views
ECO_CHECKS := $(ECO_DIR)/checks
ECO_LOGS := $(ECO_FLOW)/logs
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_BENCH_RUNS := +test=error_log

# the copy: rtl from eco/rtl.patch alone, so that synthesis waits on no bench change
$(ECO_SRC)/rtl.done: $(call sums,eco/rtl.patch $(RTL))
	rm -rf $(ECO_SRC)/rtl
	mkdir -p $(ECO_SRC)
	cp --parents $(RTL) $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < eco/rtl.patch
	touch $@

$(ECO_RTL): $(ECO_SRC)/rtl.done ;

# testbench, model and the model's tests, and the design description of the copy
ECO_BENCH_SOURCES := $(wildcard tb/*.sv tb/*.svh) model/iecc_model.py tests/test_model.py tests/cases/hsiao_vectors.hex tests/cases/piece_vectors.txt

$(ECO_SRC)/bench.done: $(call sums,eco/tb.patch eco/model.patch eco/design.py design.json $(ECO_BENCH_SOURCES)) $(ECO_SRC)/rtl.done
	rm -rf $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests
	cp --parents $(ECO_BENCH_SOURCES) $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < eco/tb.patch
	patch -s -p1 -d $(ECO_SRC) < eco/model.patch
	$(PYTHON) eco/design.py --copy $(ECO_SRC) $(addprefix --run ,$(ECO_BENCH_RUNS)) --out $(ECO_SRC)/design.json
	touch $@

# the patched rtl, synthesized as the first netlist was
$(ECO_FLOW)/1_synth.v: $(call sums,$(ECO_RTL) design.json tools/synth.tcl constraints/func.sdc constraints/grade.sdc $(TECH_VIEWS))
	@mkdir -p $(ECO_LOGS) $(ECO_FLOW)/reports
	$(SYNTHESIZE) $(TOP) $@ $(ECO_FLOW)/hints $(ECO_FLOW)/reports $(ECO_RTL) > $(ECO_LOGS)/1_synth.log 2>&1 || (tail -20 $(ECO_LOGS)/1_synth.log; exit 1)
	$(PYTHON) scripts/check_log.py $(LAYOUT_FAULTS) $(ECO_LOGS)/1_synth.log
	$(PYTHON) scripts/cell_count.py $@ | tee $(ECO_FLOW)/reports/1_synth_cells.txt

# the change on release 1.1's routed database; the floorplan stages and scan chains that the own
# checks read are release 1.1's, since the ECO moves no cell and adds no flop
ECO_LAYOUT := $(addprefix $(ECO_FLOW)/,final.odb final.def final.gds 7_1_error_log_placed.odb 7_1_error_log_placed.def)
ECO_KEPT := 2_4_scan.odb 3_2_scan_chains.odb reports/scan_chains.tsv

# the rules below are release 1.1's flow rules again when the own checks run with the ECO's folder
ifneq ($(FLOW_DIR),$(ECO_FLOW))
$(ECO_LAYOUT) &: $(call sums,eco/error_log.tcl $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def flow/merge_gds.py $(ROUTE_COMMON) $(FLOW_COMMON))
	@mkdir -p $(ECO_LOGS) $(ECO_FLOW)/reports
	for kept in $(ECO_KEPT); do ln -sfnr $(FLOW_DIR)/$$kept $(ECO_FLOW)/$$kept; done
	ln -sfnr $(FLOW_DIR)/final.odb $(ECO_FLOW)/7_0_start.odb
	FLOW_RESULTS=$(ECO_FLOW) $(LAY_OUT) eco/error_log.tcl > $(ECO_LOGS)/7_1_error_log.log 2>&1 \
		|| (grep -h "FLOW-STOP\|ERROR\|Error" $(ECO_LOGS)/7_1_error_log.log | head -20; exit 1)
	$(PYTHON) scripts/check_log.py $(LAYOUT_FAULTS) $(ECO_LOGS)/7_1_error_log.log
	@test -s $(ECO_FLOW)/final.gds && test -s $(ECO_FLOW)/final.def

# the changed netlist against the patched rtl's synthesis, by the sign-off's equivalence check on the
# placed layout that the ECO writes before it routes. The flow's own equivalence run, which proves
# release 1.1's placed netlist, ended undecided on release 1.1's routed netlist (the designs differ
# from some power-up state), so it does not serve here.
$(ECO_FLOW)/equivalence.ok: $(call sums,$(ECO_FLOW)/7_1_error_log_placed.def $(ECO_FLOW)/1_synth.v signoff/iecc-eco.toml)
	signoff run signoff/iecc-eco.toml --only equiv -D flowdir=$(FLOW_DIR) -D ecodir=$(ECO_FLOW) -D ecolayout=7_1_error_log_placed \
		--out build/signoff/eco-placed
	touch $@
endif

# the ECO layout's views, and the own checks on it, by the same rules as release 1.1's; its final
# database is never remade by those rules, which would start the flow in the ECO's folder
ECO_OLD := $(addprefix -o ,$(ECO_LAYOUT) $(addprefix $(ECO_FLOW)/,$(ECO_KEPT)))
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS) CHECK_DIR=$(ECO_CHECKS) $(ECO_OLD)

# the area round the new cells, their nets highlighted; the selection needs the layout viewer's window,
# drawn off screen
runs/eco_error_log.png: $(call sums,$(ECO_FLOW)/final.def eco/eco_image.tcl)
	QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(ECO_FLOW) IMAGE_WIDTH=1200 IMAGE_FILE=$(ECO_FLOW)/eco_error_log.png \
		openroad -gui eco/eco_image.tcl > $(ECO_LOGS)/eco_image.log 2>&1 || (tail $(ECO_LOGS)/eco_image.log; exit 1)
	convert $(ECO_FLOW)/eco_error_log.png -resize 400x -colors 64 -strip $@

.PHONY: eco-src eco-synth eco-layout eco-equivalence eco-views eco-views-check eco-image eco-own-checks eco-own-check-faults eco-function

# in CI: the release 1.2 configuration's function checks and the patched model's tests on the copy, so
# that a later change which breaks a patch fails
eco-function: $(ECO_SRC)/bench.done
	$(PYTHON) -m pytest -q $(ECO_SRC)/tests
	signoff run signoff/iecc-eco.toml --only lock,design,bench --out build/signoff/eco-function

eco-src: $(ECO_SRC)/rtl.done $(ECO_SRC)/bench.done
eco-synth: $(ECO_FLOW)/1_synth.v
eco-layout: $(ECO_LAYOUT)
eco-image: runs/eco_error_log.png
eco-equivalence: $(ECO_FLOW)/equivalence.ok

eco-views: $(ECO_LAYOUT)
	$(ECO_MAKE) view-files

# the ECO's timing models against flat timing with the release 1.2 sign-off's parasitics
eco-views-check: $(ECO_LAYOUT)
	$(ECO_MAKE) VIEW_CHECK_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/%.spef VIEW_CHECK_REPORT=$(ECO_SIGNOFF_OUT)/report.json views-check

# the ECO makes neither clock target of release 1.1 worse: the clock check's figures of both layouts,
# compared; run after the own checks of both layouts
ECO_CLOCK_COMPARE = $(PYTHON) scripts/compare_clocks.py --before $(CHECK_DIR)/clocks --corners $(CLOCK_CORNERS)

eco-own-checks: $(ECO_LAYOUT) $(ECO_SRC)/bench.done
	@failed=""; \
	$(ECO_MAKE) OWN_DESIGN=$(ECO_SRC)/design.json own-checks || failed="$$failed own-checks"; \
	$(ECO_CLOCK_COMPARE) --after $(ECO_CHECKS)/clocks > $(ECO_CHECKS)/clocks_compared.txt || failed="$$failed clock-comparison"; \
	tail -1 $(ECO_CHECKS)/clocks_compared.txt; \
	if [ -n "$$failed" ]; then echo "ECO own checks failed:$$failed"; exit 1; fi

# the comparison is seen to stop on a worse insertion and trunk count
eco-own-check-faults:
	@mkdir -p $(ECO_CHECKS)/faults/clocks
	cp $(ECO_CHECKS)/clocks/*.log $(ECO_CHECKS)/faults/clocks/
	sed -i -f tests/cases/clock_compare_faults.sed $(ECO_CHECKS)/faults/clocks/ss_100C_1v60.log
	@if $(ECO_CLOCK_COMPARE) --after $(ECO_CHECKS)/faults/clocks > $(ECO_CHECKS)/faults/clocks_compared.txt 2>&1; then \
		echo "the clock comparison passed a worse layout"; exit 1; fi
	@grep -E "^FAIL clock comparison" $(ECO_CHECKS)/faults/clocks_compared.txt | cut -c1-300
	@grep -q "insertion ns: [0-9.]* -> 3.999" $(ECO_CHECKS)/faults/clocks_compared.txt || (echo "the comparison missed the insertion"; exit 1)
	@grep -q "narrowed trunk nets: .* -> 9999" $(ECO_CHECKS)/faults/clocks_compared.txt || (echo "the comparison missed the trunk count"; exit 1)
views: eco-views
