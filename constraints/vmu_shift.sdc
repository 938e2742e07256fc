# Vicosa-VMU scan shift mode

set_units -time ps -capacitance fF

# Clocks, both from the tester at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Test controls
# Scan enable is held high, so that every flip-flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# Core ports, a quarter of the shift period outside
budget clk {vrf_* dc_* seq_* ptw_* rst_n scan_en} 2500
budget clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} 2500
budget clk {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} 2500

# Fabric ports, chain 7 among them
budget hclk {csr_* hresetn scan_in[7] scan_out[7]} 2500

# Clock domain crossings
# The functional crossings stay bounded: the held data and the toggles are the same wires in this mode.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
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
