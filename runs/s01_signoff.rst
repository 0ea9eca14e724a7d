s01: first whole sign-off run
=============================

The first whole run of ``signoff run signoff/kingaroy_tpp.toml`` read the
routed layout of commit 2e1663c (the flow of r05 with the lane's table reads
registered beside each memory), in all three modes at ss, tt and ff. It took
about 25 minutes on 8 cores, most of it in the KLayout DRC.

.. code-block:: text

   PASS  lock, design, size, structure, bench, equiv, crossings, placement,
         grid, macros, parasitics, corners, slack (72 of 72), coverage, power,
         routing, rtl, ir, exceptions, constrained, sdc, mutants, lvs, goals
   FAIL  antenna      0 of 1 items passed
         fail nets: 4 nets break an antenna rule: net1353 on met4 at
         rebuffer54510/A (ratio 3908.85, at most 3843.08), net26900 on met4 at
         g_lane[3].u_lane.write_update$_SDFF_PP0_/SCD (ratio 3766.79, at most
         3610.04), net3886 on met4 at load_slew37963/A (ratio 3497.16, at most
         3486.68) and 1 more
   FAIL  electrical   25 of 28 items passed
         fail slew/func10g/ss_100C_1v60: 18 pins over; worst rebuffer50684/A
         0.6105 ns (at most 0.5)
   FAIL  clocks       24 of 27 items passed
         fail slew/func10g/tt_025C_1v80: 161.47 ps (at most 150),
         g_lane[1].u_lane.g_history[1].samples[10]$_DFF_P_/CLK; 2 of 8897 pins over
   FAIL  drc          3 of 4 items passed
         fail rule/npc.2: 6 of 'npc.2 : min. npc spacing' at (436.16, 749.10) ...
   FAIL  gatesim      24 of 25 items passed
         fail pending/final/build: nothing fails under the pending row
   ERROR record       runs/signoff.csv has no row for kingaroy_tpp

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS at ss, tt, ff (``func10g`` and ``func5g``)
     - +0.188, +2.483, +3.175 ns
   * - setup WNS at ss (``shift``)
     - +7.098 ns
   * - hold WNS at ss, tt, ff (``func10g`` and ``func5g``)
     - +0.412, +0.173, +0.091 ns
   * - hold WNS at ss, tt, ff (``shift``)
     - +0.296, +0.096, +0.043 ns
   * - mean clock arrival at ss, ``core_clk``, ``bc_clk``, ``fmt_clk`` (``func10g``), ``hclk``
     - 4.01, 4.10, 3.98, 3.92 ns
   * - port register skew
     - 0.273 ns
   * - power on the workload, of which macros
     - 289.5 mW, 171.0 mW
   * - static IR drop
     - 1.94 mV (0.11%)
   * - coverage, lines and branches
     - 98.5%, 97.8%
   * - mutants, all and control
     - 93.3%, 95.0%
   * - synthesized cells, placed cells
     - 39,379, 73,368
   * - router violations, LVS
     - 0, clean

The static drop is small because the met5 straps are the block's supply pins,
fed along their whole length as the chip's straps that cross the block.

Causes and the fixes that followed:

- ``npc.2``: each of the six markers lies between an ``and2_0`` and its
  neighbour (``o21ai_0``, ``a32oi_1``, ``buf_1``, ``clkbuf_1``). Barring
  ``and2_0`` (r06) and padding it (r07) both cost setup, so it stays listed.
- gatesim: the final netlist loads since r04 named the clock nets apart from
  their cells, so the pending row was stale and is removed.
- record: ``runs/signoff.csv`` is written by the release run with ``--record``.
- antenna and electrical: the flow's antenna reading credited diodes that
  sign-off's does not, and the slew pins were on the scan enable trees, which
  the flow's timer saw as constant. Both are the work of r06.
