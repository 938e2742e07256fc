# Automotive grade 2

# Slow corner that every timed view must cover
set grade(voltage_v) 0.63
set grade(temperature_c) 100

# Transition limits at the slow corner
set grade(max_transition_ps) 150
set grade(clock_transition_ps) 80

# Views characterised at the typical corner alone, derated in the constraints instead
set grade(typical_only) {fakeregfile_64x64 fakeregfile_32x46}
