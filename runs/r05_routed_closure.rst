r05: three-corner repair, antennas and a repair on the routed wires
===================================================================

From r04 the layout was taken through a series of runs, each judged by
sign-off's slack, limits and clocks. The changes that held are listed by cause.

Clock insertion was still 4.84 ns. A small lead inverter now sits between each
multiplexer and its first spine stage, which cut the multiplexer's load from
44 fF to 12 fF and its delay from 0.55 to 0.35 ns. The strip has ten regions
of 521 um with a spine stage at every second one, and each tree's root buffer
stands beside its tap. The tree builder's skew is bounded to 0.25 ns, and the
trees are balanced to the latest point (4.19 ns on the placed wires). Routing
adds 0.45 to 0.65 ns, mostly in the spines, whose wires carry 20% more
capacitance once routed.

The switch enable flops now take their leg's falling edge behind a
``clkdlybuf4s50_1``, which gave the ``enable_bc2x`` path from the reset
synchronizer 0.8 ns. The trees are balanced on the ``bc_clk`` leg of the switch,
the later one, which ``func5g`` and ``shift`` use. The enable flops are listed
as clocked apart for port timing in the sign-off configuration, with the reason.
The serializer's output registers are placed above their pins with one tap,
which took the largest port register offset from 3.1 to 0.31 ns. Bands and
gate copies with fewer than three registers join a neighbouring group, which
removed the three clock pins at 154 to 197 ps of typical slew. Every input and
output port has a buffer that later repairs keep, ``scan_clk`` a ``clkbuf_16``.

Hold is repaired at the slow, typical and fast corners, with a margin of 0.1 ns
before routing and 0.05 ns on the routed wires. The trees of ``scan_en`` and
``scan_mode`` are repaired with their constants lifted.

Three attempts failed and were taken out. Setup and hold repair on the global
routes added 1,500 to 1,700 hold buffers and worsened the congestion beside the
lane 0 memories, where routed detours then gave nets of 0.3 pF. Antenna repair
on the global routes hung load gates up to 600 um along a net, so the slowest
slews were on those gates (``antload77/A``, 1.72 ns). Diodes alone on the
global routes gave 1,461 diodes for 1,569 nets that the router's own bridges
mostly cure. Antennas are now repaired after detailed routing, with bridges and
then diodes, before and after a repair of limits, setup and hold on the
extracted wires, whose rounds are routed and extracted again, and taken back if
they lose.

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -0.783, total -1.083, hold slack 0.022, pins at or over limits 19.
   [INFO RCX-0911] Round 4 kept: setup slack 0.126, total 0.000, hold slack 0.098, pins at or over limits 0.

The output port buffers had been ``buf_1``, the smallest buffer that the port
buffering picks. Kept as placed, 34 of them could not drive the 20 fF load and
the wire to the pins, so the port buffers are now ``buf_4``.

.. list-table:: Sign-off before (first routed run), after r04, and the final layout (ns unless noted)
   :header-rows: 1

   * - Figure
     - Before
     - r04
     - r05
   * - setup WNS at ss, tt, ff, ``func10g`` and ``func5g``
     - -0.624, +2.404, +3.261
     - -0.453, +2.321, +3.101
     - +0.057, +2.049, +2.878
   * - hold WNS at ss, tt, ff, ``func10g`` and ``func5g``
     - -0.209, -0.145, -0.116
     - +0.163, -0.023, -0.049
     - +0.399, +0.187, +0.087
   * - setup WNS at ss, ``shift``
     - +7.022
     - +6.196
     - +7.031
   * - hold WNS at ss, tt, ff, ``shift``
     - -0.288, -0.321, -0.265
     - +0.085, -0.023, -0.049
     - +0.256, +0.101, +0.063
   * - removal WNS at tt, ``shift``
     - -0.046
     - not kept
     - +0.557
   * - slew, pins over 0.5 ns at ss, tt, ff
     - 1,493, 497, 241
     - 133, 69, 26
     - 35, 0, 0
   * - capacitance, pins over at ss
     - 1
     - 1
     - 0
   * - ports without a buffer
     - 52
     - 55
     - 0
   * - largest port register offset
     - 3.12
     - 3.56
     - 0.31
   * - clock slew at tt (ps, limit 150)
     - 120
     - 142
     - 119
   * - antenna, nets over
     - not run
     - not run
     - 7
   * - clock report insertion at ss, ``func10g``
     - 5.06 to 5.70
     - 3.23 to 4.84
     - 4.13 to 4.67
   * - clock report skew at ss, ``core_clk``
     - 0.634
     - 1.603
     - 0.533
   * - clock report insertion at ss, ``shift``
     - 5.16 to 5.85
     - not run
     - 4.40 to 4.93

The final run of ``signoff --only slack,electrical,clocks,placement,routing,antenna``
on this layout passes slack, clocks, placement and routing (0 router markers,
5,159 mm of wire, 75,023 placed cells) and fails antenna and electrical. The
flow takes about 4.5 minutes from placement to GDS on 8 threads, 2 of them in
detailed routing and its repair.

What is left, with its cause:

- Slew: 35 pins at the slow corner, 0.68 ns at worst, none at the other
  corners. They lie on nets that the router takes round the crowded ground
  beside the lane 0 memories and the serializer block.
- Antenna: 7 nets. Five are on met4 at input pins of the pedestal memories
  and one at a register's scan input, 0.2% to 6% over the side-area ratio, and
  one at a memory address pin 2.3 times over. The memory nets carry a diode,
  which the router's checker credits so that it reads them at about an eighth
  of the limit, so even a 50% margin in the repair does not reach them. The
  seventh is the ``fmt_clk`` spine on met3 at a pad cell (7% over), which every
  repair leaves alone because the clock nets are kept as built.
- Clock report at the slow corner: insertion 4.67 ns in the functional modes
  and 4.93 ns in ``shift``, against 4.5. Every skew limit is met. The trees are
  balanced on placed wires to 4.19 ns, set by one small north tap, and routing
  adds 0.45 to 0.65 ns. ``shift`` also carries the 0.25 ns scan clock port
  buffer that sign-off's port check needs.

KLayout DRC and LVS and the full sign-off run were not run on this layout.
