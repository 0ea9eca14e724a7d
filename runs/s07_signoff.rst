s07: whole sign-off run of a first 1.2 layout
=============================================

``signoff run signoff/kingaroy_tpp.toml -j 8 --record`` on the build of
commit 7a8a5b1 (recovery after detailed routing, repairs with 0.15 ns).
25 minutes. It ended:

::

    SIGNOFF FAIL kingaroy_tpp (not signed off): 27 passed; failed: antenna, electrical

- antenna: 10 nets break a ratio, at memory data pins and buffer inputs on
  met4, all on nets that the recovery rerouted and that carry diodes. The
  routed-database edits ran the plain antenna check, which counts a diode's
  own area as gate area; the detailed-route stage already read such nets as
  sign-off does. Fixed in f763d4b: the edits repair antennas as that stage
  does.
- electrical: 2 pins at 0.555 ns against the 0.5 ns slew limit, on a net
  whose driver the recovery had sized down and which the flow's extraction
  read at 0.44 ns. Fixed in 9641d8a: drivers of nets within a quarter of the
  limit are sized up.

Every other check passed: setup at ss +0.104 ns, hold +0.062 ns, power
232.3 mW (memories 130.8 mW), cell area 662,370 um2, DRC and LVS clean, all 24
netlist simulations.
