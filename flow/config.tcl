# Vicosa-VMU layout settings

# Kit
source [file join [file dirname [info script]] kit.tcl]

# Floorplan
set core_utilization 0.48
set core_aspect 1.5
set core_margin 1.08
# The outline is frozen with the RTL (specification, RTL freeze): the core that the cells of that
# commit gave at 48% utilisation. Later RTL changes keep it, so the integration outline holds.
set core_outline {168.588 252.990}

# Macro rows, placed west to east with the pin channel on each macro's west side
# The channel is the widest in this range with which both rows fit.
set macro_channel {4 5}
set macro_orientation R0

# Macros by row, west to east
# Patterns name the macros by unit and index, whatever the generate blocks between them.
set north_row {
    u_sb.*data\\[0\\]* u_sb.*data\\[1\\]* u_sb.*data\\[2\\]* u_sb.*data\\[3\\]*
    u_sb.*data\\[4\\]* u_sb.*data\\[5\\]* u_sb.*data\\[6\\]* u_sb.*data\\[7\\]* u_sb.u_be.*
}
set south_row {
    u_ldb.*\\[0\\]* u_ldb.*\\[1\\]* u_ldb.*\\[2\\]* u_ldb.*\\[3\\]*
    u_ldb.*\\[4\\]* u_ldb.*\\[5\\]* u_ldb.*\\[6\\]* u_ldb.*\\[7\\]*
    u_utlb.*\\[0\\]* u_utlb.*\\[1\\]*
}

# Keep-out for the aging monitor at the core's north-east corner
set keepout_size 15
set keepout_layers {M1 M2 M3 M4 M5}

# Pins by edge
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pins_north {seq_*}
# Signal pins of a released layout to keep, as a DEF of its pins; none places them anew
set pins_from [expr {[info exists ::env(FLOW_PINS)] ? $::env(FLOW_PINS) : ""}]
set pins_south {ptw_* csr_* clk hclk rst_n hresetn scan_*}

# Routing
# Signals start at M2, as the kit's stock flow does: wires and vias that the router places on M1 break
# the deck's V1 corner spacing rule, which the technology LEF does not hold.
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M9

# Power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.6 pitch 10.8}
# The M6 to M9 pitches are half those of the first layouts, whose static drop was 6.07% at the
# register files and up to 2.4% over the cells: the drop along a strap grows with its own pitch and
# with the square of the distance to the next layer's strap.
set strap_m6 {width 0.288 spacing 0.6 pitch 5.4}
set strap_m7 {width 0.544 spacing 0.6 pitch 10.8}
set strap_m8 {width 1.6 spacing 1.0 pitch 10.8}
set strap_m9 {width 1.6 spacing 1.0 pitch 10.8}
# Straps over the register files stay at 0.12 um: at 0.312 um the static drop there fell only from
# 6.07% to 5.59% and the router left four markers at the north-row macros' pins.
set strap_macro_m5 {width 0.12 spacing 0.6 pitch 2.16}

# Scan
set scan_flops {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
                DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
                DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set core_chains 7
# Chains are stitched by location at global placement; with "clock" they are stitched again along
# the clock leaves once the tree is built
set scan_order location
set reset_inputs {rst_n hresetn}

# Cells that hold repair alone may use, and whether it pads only the ends that miss
set hold_cells {}
set hold_missed_only 0

# Hold repair frees the scan enable, so that shift paths are repaired in the functional mode too
set hold_frees_scan_enable 1

# Modes that the post-route repair judges, and the hold slack that it keeps in hand
set eco_modes {func}
set eco_hold_margin 0

# Options of a power recovery after the clock tree's setup repair; none by default
set power_recovery {}

# Placement
set place_density 0.62
set tap_distance 25

# Clock tree: LVT buffers, trunks on M6 and M7
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_skew 30
set clock_slew 40
set clock_trunk_layers {M6 M7}
set clock_wire_layer M6
# Clock gate cells that the tree builder may not size a gate to; none by default
set tree_gate_dont_use {}

# Register files ahead of the register mean on branches of their own, each segment driver the given
# share of the way from its channel to its tap
set macro_ahead_aim 40.0
set regfile_driver_share 0.0

# Routing
set route_adjustment 0.25
set route_iterations 64
set route_slew_margin 20
set route_cap_margin 10
set route_hold_margin 0
