#!/usr/bin/env bash
# First difference between a layout netlist and a synthesised one
set -euo pipefail

layout_netlist=$1
synth_netlist=$2
work=$(realpath -m "$3")
points=$(realpath -m "$4")

# Work in the real folder with the inputs one level below, as eqcheck refuses links and inputs beside its job
mkdir -p "$work/in"
libraries=$(for library in $EQUIV_LIBERTY; do realpath "$library"; done)

# Take the scan outputs off both, as scan insertion rewires them
for side in layout synth; do
  source_file=${side}_netlist
  sed -e '/^module vmu *(/,/);/s/\bscan_out, *//' -e 's/^ *output \[7:0\] scan_out;/ wire [7:0] scan_out;/' \
    "${!source_file}" > "$work/in/$side.v"
done

# Compare register by register with scan held off
echo "eco_diff: comparing $(basename "$layout_netlist") with $(basename "$synth_netlist")"
cd "$work"
status=0
eqcheck in/layout.v in/synth.v --top vmu $(printf -- '--lib %s ' $libraries) --paired --clock clk --clock hclk \
  --const scan_en=0 --threads 8 --wall 1800 --report report.json --log eqcheck.log > eqcheck.out 2>&1 || status=$?

# Pass on equivalence, add the first differing point otherwise (status 3), and stop on no answer
case $status in
  0)
    echo "eco_diff: equivalent"
    ;;
  1)
    point=$(python3 -c 'import json; print(json.load(open("report.json"))["comparison"]["differences"][0]["candidate"])')
    if grep -qxF "$point" "$points" 2>/dev/null; then
      echo "eco_diff: $point still differs after its cone was carried"
      exit 1
    fi
    echo "$point" >> "$points"
    echo "eco_diff: differs at $point"
    exit 3
    ;;
  *)
    tail -5 eqcheck.out
    echo "eco_diff: no answer (status $status)"
    exit 1
    ;;
esac
