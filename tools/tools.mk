SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck

# synthesis: TOP NETLIST HINTS_DIR REPORT_DIR SOURCES..
SYNTHESIZE := $(SYNTHESIS_TOOL) tools/synth.tcl

# one layout stage script, run to its end
LAY_OUT := LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYOUT_TOOL) -exit

# the hand-off views' parasitics: OpenROAD's extraction, on the layout passed as DEF. laypnr's
# extraction with the same rules files and cut resistances gave 8 % more wire capacitance than the
# sign-off's (1,812 against 1,678 pF at ss on one layout), and the timing models written on it were
# up to 0.18 ns more lenient than the sign-off's timing of the same ports.
EXTRACT := LAYOUT_HOOKS=tools/layout_hooks.tcl openroad -no_splash -exit

# messages of the layout tool that stop the flow (a constraint that matches nothing, a rule it refused)
LAYOUT_FAULTS := tools/layout_faults.txt

# equivalence of a layout netlist with the rtl: reference, job and check
EQUIVALENCE := tools/equivalence.sh

TOOL_VERSIONS = $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) -version; $(EQUIVALENCE_TOOL) --version; $(SIMULATOR) --version

# four-state simulation of a file list from its top module: FILE_LIST TOP
SIMULATOR := poppy
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 --threads 4 --build-threads 4

# the bench as a program of its own, built once and run with many plusargs, two-state as the
# sign-off runs it: BUILD_DIR TOP SOURCES; the program is BUILD_DIR/TOP
build_bench = $(SIMULATOR) verilate --binary --timing -Wno-fatal -j 4 --top-module $(2) --Mdir $(1) -o $(2) $(3)

# a netlist of kit cells in the simulator: functional models, no specify blocks
GATE_LEVEL_OPTIONS := -DFUNCTIONAL -DUNIT_DELAY= -nospecify

# the detailed router's totals of wire that could not keep a non-default rule and of nets off their
# layer range, from its log: LOG
ROUTER_NARROW_TOTALS := grep -h "DRT-9919\|DRT-9860\|DRT-9922"
