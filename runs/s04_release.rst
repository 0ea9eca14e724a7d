s04: release run from a clean checkout
======================================

``make signoff`` in a fresh clone of commit 12f5250, 35 min 51 s in all. The
flow rebuilt a final DEF identical in content to r19's (and s03's), and the
sign-off command ended:

::

    SIGNOFF PASS kingaroy_tpp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lock, record (18 of 18 figures within 2% of ``runs/signoff.csv``) and
``exceptions`` passed this time. The later commits change documents and run
records only.

.. list-table::
   :header-rows: 1

   * - Figure
     - s04
   * - setup at ss, ``func10g`` and ``func5g``
     - +0.14475 ns, ``u_config.coef[7]`` to ``g_lane[0]`` ``product[1][16]``
   * - setup at tt and ff
     - +2.580 and +3.210 ns
   * - setup at ss, ``shift``
     - +7.789 ns
   * - hold, worst of every mode and corner
     - +0.0877 ns at ff (``u_formatter.packed_frame[70]`` to ``central_et7``)
   * - slew at ss, clock-pin slew at tt
     - 0 pins over 0.5 ns (worst 0.474 ns), 131.3 ps
   * - DRC, antenna, LVS, router violations
     - 0, pass, pass, 0
   * - power on the workload at tt (``func10g``)
     - 292.6 mW, of which 171.0 mW in the memories and 30.1 mW in the clock
       trees
   * - static IR drop
     - 0.108% (1.94 mV) on ``VSS``, 0.092% (1.65 mV) on ``VDD``
   * - cells, cell area
     - 39,886 synthesized, 74,483 placed without taps and fill, 726,114 um2
   * - coverage, mutants
     - 98.5% lines, 97.8% branches; 28 of 30 and 19 of 20 (control)

The project's own checks then ran in the same clone. The floorplan check (12
passed), equivalence of the routed netlist (34 s), the scan, reset and rate
switch simulations, the layout gate (8 gates), the timed rate switch at ss and
ff and the views passed. The clock report failed, as listed in
``signoff/pending``: ``scan_clk`` insertion at ss reaches 4.55 ns against
4.5 ns.

A run of ``.ci/run`` in a fresh clone of commit 46034db, with an empty
``HOME``, passed 14 of 14 steps in 16 min 20 s.
