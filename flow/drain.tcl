# Release 1.4 settings: those of 1.2, with the clock gates kept to the sizes that their loads need

source [file join [file dirname [info script]] recovery.tcl]

# Each clock gate drives about eight registers. Left every size, the tree builder gave 1,500 of the
# 2,155 gates the four- to eight-fold drives: 1,493 um2 of gates, against 603 um2 with the single to
# triple drives alone on the same placement, where the tree's own skew stayed within its limit
# (runs record r44-drain-gates).
set tree_gate_dont_use {ICGx4_* ICGx5_* ICGx6* ICGx8* ICGx*DC_*}
