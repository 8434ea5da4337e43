#!/bin/sh
set -eu
if [ $# -lt 5 ]; then
    echo "usage: tools/equivalence.sh WORK_DIR NETLIST HINTS_DIR TOP SOURCES.." >&2
    exit 2
fi
work=$1 netlist=$2 hints=$3 top=$4
shift 4
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
srams=$(ls build/tech/sky130_sram_*.lib)

# The RTL without its scan outputs is held against a layout netlist written without them, in
# functional mode. eqcheck refuses a path through a link and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$hints" "$work/in/hints"
cp "$kit" $srams "$work/in/"

lib_flags=""
for lib in "$kit" $srams; do
    lib_flags="$lib_flags --lib $lib"
done
# shellcheck disable=SC2086
gatesyn ref --top "$top" $lib_flags --remove-port scan_out -o "$work/in/ref.v" --findings "$work/findings.txt" "$@"

libs=$(for lib in "$kit" $srams; do printf "'in/%s', " "$(basename "$lib")"; done)
dont_care=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/findings.txt"; then
    dont_care=dont_care
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
mode: replace
golden_x: $dont_care
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/hints']
budget_wall_s: ${EQUIVALENCE_WALL:-900}
threads: 8
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
cd "$work"
eqcheck --config job.yaml
