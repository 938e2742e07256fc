# Cell derate without the aging, for the aging report

# Take the late cell derate back to the OCV alone, as constraints that left out the grade would
set_timing_derate -late -cell_delay 1.05
puts "aging_loose: derate cells late clock"
puts "aging_loose: derate cells late data"
