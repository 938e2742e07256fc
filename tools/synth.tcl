# Synthesis of vmu

set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# Read libraries, standard cells first for the time unit and register files last
foreach library $env(SYNTH_LIBERTY) { read_liberty $library }
read_lef $env(SYNTH_LEF)
flow_source $env(SYNTH_RC)

# Bar the cells that the layout bars, and scan cells, which come in after the floorplan
source flow/kit.tcl
set_dont_use [concat $dont_use SDF*]

# Keep registers by name for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep units as modules for the report, and optimise across them
set_keep_hierarchy -all -across

# Read the design
read_rtl -top vmu {*}$env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Build
synthesize -stages $out/stages

# Report
report_results > $out/results.rpt
report_cell_usage > $out/cells_by_unit.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record -flat $out/registers.tsv

# Write the flat netlist, cells named by their unit
write_netlist -flat -paths $out/vmu_synth.v
