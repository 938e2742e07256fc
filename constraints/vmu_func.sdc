# Vicosa-VMU functional mode

set_units -time ps -capacitance fF

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Test controls
# Scan enable is held low, so that scan data and clock-gate test inputs stay out of functional timing.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the registers' mean clock arrival
source /opt/signoff/sdc.tcl

proc budget {clock ports outside} {
    set inputs {}
    set outputs {}
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    set reference [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $outside $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $outside $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

# Register file, west edge
budget clk vrf_* 500

# Data cache, east edge
budget clk dc_* 560

# Sequencer, north edge
budget clk seq_* 625

# Page-table walker, south edge
budget clk ptw_* 600

# Scan ports, which carry no functional data, chain 7 on the fabric clock
budget clk {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} 625
budget clk {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} 625
budget hclk {scan_in[7] scan_out[7]} 625

# AHB-Lite slave, south edge
budget hclk csr_* 1200

# Asynchronous resets
# Each reset is synchronised in its own domain. The delay names that domain, and the bound
# below replaces its budget, so only the wire to the first stage is held.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Clock domain crossings
# Configuration and status cross as held data behind a request toggle and a two-flop synchroniser.
# A bound of one core period keeps the held data settled before the toggle that qualifies it.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# The acknowledge toggle, the status words and the reset state cross back the same way.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Variation and fifteen-year aging
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -late 1.1025 -cell_delay

# The register files have a typical view only: 10% each way, aging on top.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -late 1.155 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]

# Transition limits
set_max_transition 150 [current_design]
set_max_transition 80 -clock_path [all_clocks]
