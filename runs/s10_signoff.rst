s10: whole sign-off run of the layout of r32 with the testbench of 1.2.1
=========================================================================

``signoff run signoff/kingaroy_tpp.toml -j 8 --record`` on the build of the
layout of r32 (commit 9641d8a, unchanged since) with the testbench of release
1.2.1 (commit dde948d, no gatesim row left in ``signoff/pending``). 24
minutes. It ended:

::

    SIGNOFF PASS kingaroy_tpp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote the main figures to ``runs/signoff.csv``; only the power
figure moved, from 232.316 to 232.32 mW (the workload's stimulus changed with
the memory models' own random streams, and its activity with it).

Every figure of the layout equals that of s08, since the layout and the
constraints are the same. The items that the testbench decides:

.. list-table::
   :header-rows: 1

   * - Figure
     - s08 (testbench of 1.2)
     - s10 (testbench of 1.2.1)
   * - bench
     - 19 of 19
     - 19 of 19
   * - gatesim
     - 23 of 24, ``final/test=random_resets,seed=2`` failed (race inside
       the testbench, pending)
     - 24 of 24
   * - coverage, lines and branches
     - 98.488%, 97.758%
     - 98.488%, 97.758%
   * - mutants, default draw, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - power on the workload at tt (``func10g``)
     - 232.3 mW, 130.8 mW in the memories
     - 232.3 mW (232.32), 130.8 mW in the memories (130.75), 24.4 mW in
       the clock trees

Unchanged from s08: setup at ss +0.103 ns (``func10g`` and ``func5g``), at tt
+2.429 and ff +3.155 ns, in ``shift`` at ss +5.967 ns; hold +0.062 ns
(``shift``, ff) and +0.075 ns in the functional modes at ff; slew 0 pins over
0.5 ns (worst 0.436 ns at ss); clock-pin slew 141.1 ps at tt; static IR drop
0.083% (1.49 mV); DRC 0 (236 KLayout rules), antenna and LVS pass; equivalence
of the final netlist with the synthesized one; cell area 662,797 um2; wire
4.62 m.
