# Taps and power grid

source [file join [file dirname [info script]] setup.tcl]
open_design floorplan

# Place taps and end caps, keeping rows in the macros' pin channels
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 0.54 -halo_width_y 0.54

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay a strap set on one layer of a grid
proc add_straps {grid layer settings} {
    dict with settings {
        add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 4}]
    }
}

# Core grid: rails on M1, straps from M5 up, block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
# Rails on M1 and M2, joined along their length as in the kit's stock grid: a V1 under the M2 rail
# has the M2 end-cap that the deck's V1 corner spacing rule asks for, where a V1 on a lone M1 rail,
# with only its M2 landing pad, broke that rule beside the cells' pin vias.
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_straps core M5 $strap_m5
add_straps core M6 $strap_m6
add_straps core M7 $strap_m7
add_straps core M8 $strap_m8
add_straps core M9 $strap_m9

# Join the layers
# Vias between M6 and M7 and between M8 and M9 get a wider cut pitch, which the deck's via spacing needs.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids: M5 straps across each register file reach its M4 supply pins
define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_straps macros M5 $strap_macro_m5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

save_design pdn
