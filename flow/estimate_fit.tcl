# wire resistance and capacitance fitted to sign-off's extraction of r29 at
# the slow corner. Any value given here ends the estimates by extraction rules
# for every net. Clock nets are then estimated on the met3 and met4 values and
# global routes on the layers they take, so every routing layer and via is set.

# routing layers, kohm and pF per um
# met3 and met4 carry the resistance that the clock spines extract with their
# vias. Every capacitance is 0.8 of the extracted one, since with the full
# values the global-route estimates read the worst paths 0.5 ns slower than
# sign-off.
set_layer_rc -layer met1 -resistance 1.64e-3 -capacitance 0.166e-3
set_layer_rc -layer met2 -resistance 1.64e-3 -capacitance 0.143e-3
set_layer_rc -layer met3 -resistance 0.60e-3 -capacitance 0.180e-3
set_layer_rc -layer met4 -resistance 0.53e-3 -capacitance 0.119e-3

# vias, kohm per cut
set_layer_rc -via mcon -resistance 9.3e-3
set_layer_rc -via via -resistance 4.5e-3
set_layer_rc -via via2 -resistance 3.41e-3
set_layer_rc -via via3 -resistance 3.41e-3

# signal nets on the placement
# Half the length of the long nets lies on met1 and met2, which the extraction
# rules do not foresee, so their resistance is that of the worst paths' wires.
set_wire_rc -signal -resistance 1.8e-3 -capacitance 0.21e-3
