r05-equiv: equivalence of the placed netlist with the RTL
=========================================================

The CI flow ends with a proof that the netlist of global placement equals
the RTL, with scan held off and the scan outputs removed from both sides.
The first attempts ran on a netlist synthesized with the units kept as
modules and optimised across their boundaries. The proof found no relation
between the two designs in 25 minutes, and a later attempt on the same
netlist ended undecided, with 50,267 registers left without a partner in the
other design. The tool's own lines are kept with the tools (log excerpts in
the tools folder).

Logic moved across the unit boundaries renamed the registers that it
touched, so the proof could not pair them. Synthesis now writes a flat
netlist from a flat design, with every register under its RTL name and
polarity. The proof of the global-placement netlist then ends in about a
minute, equivalent, with the 19 macros compared at their pins.

===========================  ==============  =============
figure                       kept modules    flat
===========================  ==============  =============
verdict                      undecided       equivalent
time                         over 25 min     about 1 min
registers without partner    50,267          0
===========================  ==============  =============

The cell report by unit still comes from the flat netlist, whose cell names
carry the unit's instance name. Cells that feed several units are counted as
shared.
