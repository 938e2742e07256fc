# Patch with one input of its last carried cell on the scan enable

set victim [lindex $eco_added end]
foreach iterm [$victim getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        $iterm connect [[ord::get_db_block] findNet scan_en]
        puts "eco_patch_broken: [$victim getName]/$pin moved onto scan_en"
        break
    }
}
