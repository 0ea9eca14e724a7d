s02: whole sign-off run on the layout of r07
============================================

The second whole run, ``signoff run signoff/kingaroy_tpp.toml --record``, read
the layout of commit ecd8a6d (variant v1 of r07, rebuilt in ``build/flow`` with
an identical DEF), in all three modes at ss, tt and ff. It took 28 minutes on
8 cores and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, design, size, structure, equiv, bench, coverage, crossings, grid,
         parasitics, corners, slack (72 of 72), placement, power, routing,
         macros, rtl, ir, gatesim (24 of 24), constrained, exceptions, sdc,
         mutants, lvs, goals
   OPEN  electrical   25 of 28 items passed
         fail slew/func10g/ss_100C_1v60: 8 pins over; worst
         clkbuf_leaf_1__00795__r6/A 0.5277 ns (at most 0.5)
   OPEN  clocks       24 of 27 items passed
         fail slew/func10g/tt_025C_1v80: 173.2 ps (at most 150),
         g_lane[1].u_lane.g_history[1].samples[10]$_DFF_P_/CLK; 2 of 8897 pins over
   OPEN  drc          3 of 4 items passed
         fail rule/npc.2: 8 of 'npc.2 : min. npc spacing'
   FAIL  antenna      1 of 2 items passed
         fail pending/nets: nothing fails under the pending row kingaroy_tpp:antenna:nets
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row kingaroy_tpp:record
   SIGNOFF FAIL kingaroy_tpp (not signed off): 25 passed; failed: antenna, record;
         open: drc, clocks, electrical

Antenna and record fail only on their pending rows: every net meets its
antenna ratio and the record was written, but the run had read the pending
list before those two rows were taken out of it. With the list as committed
after the run, the same layout leaves drc, clocks and electrical open.

.. list-table:: Main figures, s01 and s02
   :header-rows: 1

   * - Figure
     - s01
     - s02
   * - setup WNS at ss, tt, ff (``func10g`` and ``func5g``)
     - +0.188, +2.483, +3.175 ns
     - +0.161, +2.595, +3.227 ns
   * - setup WNS at ss (``shift``)
     - +7.098 ns
     - +7.197 ns
   * - hold WNS at ss, tt, ff (``func10g`` and ``func5g``)
     - +0.412, +0.173, +0.091 ns
     - +0.424, +0.182, +0.083 ns
   * - hold WNS at ss, tt, ff (``shift``)
     - +0.296, +0.096, +0.043 ns
     - +0.300, +0.110, +0.041 ns
   * - mean clock arrival at ss: ``core_clk``, ``bc_clk``, ``fmt_clk``, ``hclk``
     - 4.01, 4.10, 3.98, 3.92 ns
     - 3.95, 4.06, 4.01, 3.73 ns
   * - port register skew
     - 0.273 ns
     - 0.284 ns
   * - antenna nets over
     - 4
     - 0
   * - slew pins over 0.5 ns at ss
     - 18 (0.611 ns)
     - 8 (0.528 ns)
   * - clock-pin slew at tt
     - 161.5 ps on 2 pins
     - 173.2 ps on 2 pins
   * - ``npc.2`` markers
     - 6
     - 8
   * - power on the workload, of which macros
     - 289.5, 171.0 mW
     - 288.9, 171.1 mW
   * - static IR drop
     - 1.94 mV (0.11%)
     - 1.94 mV (0.11%)
   * - synthesized cells, placed cells
     - 39,379, 73,368
     - 39,379, 72,934

The remaining misses are small and local: the slew pins and the clock-pin
slew are on the leaves of one gated tree in lane 1 and its neighbours, which
the repairs leave alone as clock nets, and the ``npc.2`` markers are the
``and2_0`` abutments of r07. The project's clock report on this layout meets
insertion and skew in the functional modes and misses insertion in ``shift``
at ss by 0.18 ns (r07).
