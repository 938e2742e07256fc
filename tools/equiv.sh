#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

netlist=$1

# Work in the real folder with the inputs one level below, as eqcheck refuses links and inputs beside its job
work=$(realpath -m "$2")
mkdir -p "$work/in"
libraries=$(for library in $EQUIV_LIBERTY; do realpath "$library"; done)

# Write the RTL as a reference without the scan outputs, which scan insertion rewires
echo "equiv: reference from $(echo $EQUIV_SOURCES | wc -w) sources"
gatesyn ref --top vmu $(printf -- '--lib %s ' $libraries) --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQUIV_SOURCES > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# Copy the netlist with its scan outputs as inner wires
sed -e '/^module vmu *(/,/);/s/\bscan_out, *//' -e 's/^ *output \[7:0\] scan_out;/ wire [7:0] scan_out;/' \
  "$netlist" > "$work/in/net.v"

# Write the job: scan held off, both resets held through their synchronisers, both clocks listed,
# the synthesis stages as hints
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: vmu
verilog_design2_top: vmu
liberty_files: [$(for library in $libraries; do printf "'%s', " "$library"; done | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, hclk]
constants: {scan_en: 0}
reset: {rst_n: 0, hresetn: 0}
reset_cycles: 8
control_rule: off
hints: ['$(realpath "$EQUIV_HINTS")']
threads: 8
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
EOF

echo "equiv: proving $(basename "$netlist") against the RTL"
cd "$work"
eqcheck --config job.yaml
