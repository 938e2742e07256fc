# Grade with a transition limit looser than the kit's

set grade(voltage_v) 0.63
set grade(temperature_c) 100
set grade(max_transition_ps) 400
set grade(clock_transition_ps) 80
set grade(typical_only) {fakeregfile_64x64 fakeregfile_32x46}
