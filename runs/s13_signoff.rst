s13: whole sign-off run of build 6 of r34
=========================================

``signoff run signoff/kingaroy_tpp.toml -j 8 --record`` on build 6 of r34
(commit 93ec78d, final DEF md5 4b500173), the first layout with the NAND clock
entry to reach a whole run. 26 minutes. It ended:

::

    SIGNOFF FAIL kingaroy_tpp (not signed off): 28 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults, record

The one failed item:

::

    fail nets: 1 nets break an antenna rule: net25098 on met3 at g_lane[1].u_lane.u_avg_ram.u_macro/addr0[4] (ratio 966.93, at most 400.00)

The net runs from an ``inv_6`` beside the averages row down the channel
between the lane 0 and lane 1 memories to an address pin on the west edge of
the lane 1 memory. On the way it climbs to met3 and back down to met2 twice.
The flow's antenna checker reads the same met3 side ratio (996.53) but
credits the driver's diffusion and allows 3,134.60, so no stage repaired it.
Build 7 of r34 puts a diode beside the pin in the ``eco`` stage
(``ANTENNA_DIODE_PINS``), and sign-off's antenna check passes on it.

Everything else passed: bench 19 of 19, gatesim 24 of 24, coverage, mutants,
equivalence, rtl, structure, crossings, DRC (3 of 3, 26 minutes), LVS, grid,
IR, power, electrical, slack, clocks, sdc, constrained and exceptions.
Figures: setup at ss +0.279 ns, hold +0.081 ns, power 233.61 mW, cell area
666,290 um2, wire 4.59 m. ``record`` wrote these figures to
``runs/signoff.csv``; the file was restored from the commit, since the run
failed.
