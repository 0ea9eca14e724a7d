r07: npc.2 beside and2_0, two placements compared
=================================================

The six ``npc.2`` markers of s01 each lie between an ``and2_0`` and its
neighbour (``o21ai_0``, ``a32oi_1``, ``buf_1``, ``clkbuf_1``). Barring
``and2_0`` from synthesis changed the netlist, raised global routing's demand
from 27.5% to 29.2% and left setup at -0.109 ns (r06). Two placements of the
unchanged netlist were then built side by side with the r06 stages (antenna
rounds read as sign-off reads them, the scan enable trees repaired in shift,
``mux2_8`` test multiplexers), 6 threads each, and judged by
``signoff --only slack,electrical,clocks,antenna,routing,placement``:

.. list-table::
   :header-rows: 1

   * - Figure
     - v1: padding on ``conb_1``
     - v2: padding on ``conb_1`` and ``and2_0``
   * - ``and2_0`` cells abutting a logic cell
     - 154 of 258
     - 0 of 194
   * - setup WNS at ss
     - met (72 of 72 slack items)
     - -0.256 ns, lane 4 ``filtered`` to ``u_avg_ram`` ``din0[28]``, 2 endpoints
   * - slew pins over 0.5 ns at ss
     - 8 (0.528 ns, clock leaf nets)
     - 27 (0.556 ns)
   * - clock-pin slew at tt
     - 173.2 ps on 2 pins
     - 161.7 ps on 3 pins
   * - antenna, routing, placement
     - pass
     - pass

The padding clears the abutments, but it moved the lane 4 update loop, the
path that must complete within one core cycle, past setup. The flow keeps v1,
whose timing is met in every mode and corner, and ``npc.2`` stays a listed miss
until the update loop has margin to absorb the padding. The flow's thread
count is pinned at 6, at which v1 was built: a rebuild in ``build/flow`` gave a
DEF identical to v1's.

The clock report on v1 meets insertion and skew in ``func10g`` and ``func5g``
at both corners (3.92 to 4.43 ns at ss, skew at most 0.513 ns) and in
``shift`` at ff, and misses insertion in ``shift`` at ss, 4.17 to 4.69 ns
against 4.5 ns: ``scan_clk`` passes its port buffer and the multiplexers on
top of the trees' common latency.
