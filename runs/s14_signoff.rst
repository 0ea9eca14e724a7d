s14: whole sign-off run of the layout of r34
============================================

``signoff run signoff/kingaroy_tpp.toml -j 8 --record`` on the build of the
layout of r34 (commit 1511667, final DEF md5 fb42476f). 23 minutes. It ended:

::

    SIGNOFF PASS kingaroy_tpp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote the main figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - s10 (1.2.1, r32)
     - s14 (1.3, r34)
   * - setup at ss, ``func10g`` and ``func5g``; tt; ff
     - +0.103, +2.429, +3.155 ns
     - +0.279, +2.688, +3.257 ns
   * - setup in ``shift`` at ss
     - +5.967 ns
     - +6.773 ns
   * - hold, functional at ff; ``shift`` at ff
     - +0.075, +0.062 ns
     - +0.081, +0.103 ns
   * - slew, worst pin at ss
     - 0.436 ns, 0 over 0.5 ns
     - 0.447 ns (the ``hclk`` tree's leaf behind its split root), 0 over
   * - clock-pin slew at tt
     - 141.1 ps
     - 139.0 ps
   * - power on the workload at tt (``func10g``)
     - 232.32 mW, 130.8 in the memories, 24.4 in the clock trees
     - 233.61 mW, 130.8 in the memories, 24.7 in the clock trees
   * - cell area
     - 662,797 um2
     - 666,300 um2
   * - wire
     - 4.62 m
     - 4.59 m
   * - static IR drop
     - 0.083% (1.49 mV)
     - 0.083% (1.49 mV, VSS)
   * - bench, gatesim
     - 19 of 19, 24 of 24
     - 19 of 19, 24 of 24
   * - coverage, lines and branches
     - 98.488%, 97.758%
     - 98.488%, 97.758%
   * - mutants, default draw, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - DRC (236 KLayout rules), LVS, antenna, routing
     - pass
     - pass

Power rose by 1.29 mW (0.56%), all of it outside the memories (102.8 mW
against 101.5, ``make power_account``), and cell area by 3,503 um2 (0.53%).
Both stay under 1%. The synthesized netlist has 39,830 cells (39,967): the
RTL's clock cells changed. The layout has 244 diodes added where sign-off's
antenna reading needs them (140 in r32) and 1,841 hold buffers (2,170).

``make targets`` on this run: memory power 130.8 mW against 119.8 (listed),
memory power 0.3% off its prediction, power outside the memories 102.8 mW
against 108.0 (met), cell area 666,300 um2 against 630,050 (listed).
