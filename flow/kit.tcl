# Vicosa-VMU kit choices

set design vmu
set site asap7sc7p5t
set cell_vts {L R SL}
set tap_cell TAPCELL_ASAP7_75t_L
set macro_cells {fakeregfile_64x64 fakeregfile_32x46}

# Cells kept out of the design
# Fractional drives crowd the pins where logic packs them. The hold cells (HB1xp67 to HB4xp67) are
# among them, and release 1.2 frees them for hold repair alone, which places them one at a time on
# paths that miss hold: its layout routed without a marker at their pins. Flip-flops are DFFHQN and
# SDFH, the only pair with a scan swap, at LVT; release 1.2 frees the RVT scan flip-flops.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDFL* *DFF*_ASAP7_75t_R *SDF*_ASAP7_75t_R}

# The fast view of the RVT XOR and XNOR cells has arcs that the slow view lacks, so hold at FF
# would not be timed alike on them.
lappend dont_use XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R
