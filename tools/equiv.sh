#!/bin/bash
# Equivalence of a netlist of the flow with the RTL: equiv.sh NETLIST WORK_DIR
set -euo pipefail

netlist=$1
work=$(mkdir -p "$2" && readlink -f "$2")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in"

# Reference from the RTL
parameters=()
for assignment in $SYNTH_PARAMETERS; do
    parameters+=(-G "$assignment")
done
$SYNTH_TOOL ref --top "$DESIGN_TOP" --lib "$LIB_SLOW" ${MACRO_LIBS_SLOW:+--lib $MACRO_LIBS_SLOW} \
    --threads "$THREADS" --findings "$work/in/findings.txt" "${parameters[@]}" \
    -o "$work/in/ref.v" $RTL_FILES

# Inputs one folder below the working folder, with no links on the way
cp "$netlist" "$work/in/net.v"
cp -r "$STAGES_DIR" "$work/in/stages"
libraries=$(printf "'%s', " $LIB_SLOW $MACRO_LIBS_SLOW)

# Scan enable and test mode held low, as in the functional mode: the scan
# data inputs then select nothing and the reset bypass is closed.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1800
report_json: 'out/report.json'
JOB

mkdir -p "$work/out"
cd "$work"
$EQUIV_TOOL --config job.yaml
