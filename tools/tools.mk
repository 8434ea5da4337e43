SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck

# synthesis: TOP NETLIST HINTS_DIR REPORT_DIR SOURCES..
SYNTHESIZE := $(SYNTHESIS_TOOL) tools/synth.tcl

# one layout stage script, run to its end
LAY_OUT := $(LAYOUT_TOOL) -exit

# messages of the layout tool that stop the flow (a constraint that matches nothing, a rule it refused)
LAYOUT_FAULTS := tools/layout_faults.txt

# equivalence of a layout netlist with the rtl: reference, job and check
EQUIVALENCE := tools/equivalence.sh

TOOL_VERSIONS = $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) -version; $(EQUIVALENCE_TOOL) --version
