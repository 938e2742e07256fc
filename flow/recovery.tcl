# Release 1.2 settings: power and area recovery

# Scan chains along the clock leaves
set scan_order clock
set scan_skew_free 5.0
set scan_skew_weight 2.0

# Kit's hold cells, for hold repair alone
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Pad only the ends that miss hold, and keep the scan enable's case: the timer checks scan inputs
# with it held, and freed it only adds paths through the scan enable that sign-off never times
set hold_missed_only 1
set hold_frees_scan_enable 0

# Give setup slack beyond the margin back in power and area, the aging derate included
set power_recovery {-recover_power 100 -setup_margin 20}

# Register-file segment drivers halfway from their channel to their tap, so that the tree and the
# driver each take half the wire: the whole tap wire on the tree raised register skew to 49.7 ps, and
# on the driver the far macros' clock transition to 112 ps
set regfile_driver_share 0.5

# The post-route repair judges shift as well
set eco_modes {func shift}

# Sign-off's own extraction read hold 2.1 ps below the flow's on 1.1, so the repairs on routed
# estimates and extracted wires keep 4 ps
set route_hold_margin 4
set eco_hold_margin 4

# Flip-flops start at RVT, whose clock pin takes 5% less energy at TT than LVT's, and setup repair
# takes those on late paths back to LVT
set scan_flops {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_R
                DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_R}
set dont_use [lsearch -all -inline -not -exact $dont_use *SDF*_ASAP7_75t_R]
