r06: antennas as sign-off reads them, scan enable slews, a stronger first clock stage
=====================================================================================

The layout of commit 2e1663c, the one that s01 read, failed
``signoff --only slack,electrical,clocks,placement,routing,antenna`` on four
antenna nets, 18 slew pins at ss and two clock pins at 161 ps of slew at tt.

Antennas. The router's checker counts a diode's own ``ANTENNAGATEAREA``
(0.4347 um2 for ``diode_2``) as gate area, so on a net with a diode it reads
each ratio (gate + diodes) / gate times too low: 3.04 times at a ``clkbuf_2``
input, 8.2 times at a memory pin with its 0.06 um2. Sign-off leaves the
diode's area out and credits only its diffusion in the limit, so one diode was
placed where sign-off wants two to five.

.. code-block:: text

   flow:     Partial area ratio: 1285.45  Required ratio: 3843.08 (Side area)
   sign-off: Partial area ratio: 3908.85  Required ratio: 3843.08 (Side area) (VIOLATED)

After each antenna repair the detailed-route stage now reads every net that
carries a diode, and every net that the checker still flags (clock nets, which
the repair leaves alone), again with the diodes' area taken out, and puts diodes
beside the worst pin: as many as the limit's rise for each diode (from the
technology LEF's table) needs to reach 10% below it. The diodes are legalised
and routed, for up to three rounds.

Slew. The 18 pins were on the buffer trees of ``scan_en`` and ``scan_mode``
(``rebuffer50684/A`` at 0.611 ns, on a 1,193 um net). Both ports are held by
case analysis in every mode, so the flow's timer gives their nets no slew (0.18
ns at that pin in ``func10g``) and the repair on the routed wires never sees
them; sign-off judges every pin. After that repair the stage now lifts the two
constants in ``shift``, as the shift repair does before routing, repairs limits
on the extracted wires and routes the changes. The diodes and their routes can
lengthen a crowded net, so limits are repaired once more after the last
antenna round, and the new buffers' nets get their antenna round: without the
first, nine diodes on a 1,813 um detour between two buffers 130 um apart put
1.50 ns of slew on that net at sign-off; without the second, one of the new
buffers' inputs read 5,835 against 3,130 on met4.

.. code-block:: text

   [INFO RSZ-0034] Found 24 slew violations.
   antenna: 24 diodes added where sign-off's reading breaks the ratios
   [INFO RSZ-0034] Found 3 slew violations.

Clock insertion. The test multiplexers are now ``mux2_8`` in the layout. On
placed wires the first spine stage switches 0.07 ns sooner on ``core_clk`` and
0.15 ns sooner on ``bc_clk`` at ss, and the trees balance to 3.976 ns against
4.042 ns with ``mux2_2`` on the same netlist. The repair on the routed wires
ended at -0.166 ns of setup by the flow's reading with ``mux2_8`` and at -0.347
ns with ``mux2_2``. The latest point is the lane 4
history gate, whose 78 registers lie at the east end; every point east of
region 6 is within 0.2 ns of it, so the spine's length, not one tap, sets the
latency.

Tried and taken out, each judged on the tree's placed latency or at global
route: the tree builder's ``-sink_clustering_size 40
-sink_clustering_max_diameter 250`` (balanced to 4.083 ns) and
``-distance_between_buffers 250`` (5.441 ns); merging groups of fewer than 25
registers (4.777 ns); leaving the gated trees' roots where the tree builder put
them (4.085 ns); a gated tree's root halfway to its registers (worst leaf slew
0.422 against 0.424 ns, balanced to 4.027 ns); and the spine's wide rule on
each tree's root net, which raised global routing's demand from 29.2% to 32.1%
and the die above the detailed router's reach from 7.5% to 10.7%, with setup
at global route at -2.03 ns.

.. list-table:: Sign-off (``--only slack,electrical,clocks,placement,routing,antenna``) and the clock report, ss unless noted
   :header-rows: 1

   * - Figure
     - Before (2e1663c)
     - r06 stage, tree of 2e1663c
     - r06, ``and2_0`` barred
   * - antenna, nets over
     - 4
     - 0
     - 0
   * - slew, pins over 0.5 ns at ss
     - 18 (0.611 ns)
     - 8 (0.520 ns, clock nets)
     - 54 (1.616 ns, at added diodes)
   * - clock slew at tt, pins over 150 ps
     - 2 (161.5 ps)
     - 2 (161.5 ps)
     - not read
   * - setup WNS, ``func10g``
     - +0.188
     - +0.188
     - -0.109 (13 endpoints)
   * - placement, routing
     - pass
     - pass
     - pass
   * - trees balanced to (placed wires)
     - 4.040
     - 4.040
     - 3.976
   * - clock report insertion, ``func10g``
     - not run
     - 3.99 to 4.49
     - 3.90 to 4.49
   * - clock report insertion, ``shift``
     - not run
     - 4.24 to 4.75
     - 4.16 to 4.75
   * - clock report skew, ``core_clk`` and ``shift``
     - not run
     - 0.480, 0.511
     - 0.588, 0.588

The middle column is the layout of 2e1663c with the new detailed-route stage
(before the last limits repair was added). The last column also has ``and2_0``
barred in synthesis, which changes the netlist: global routing's demand rose
from 27.5% to 29.2% and the die above the detailed router's reach from 3.6% to
7.5%, and the repair on the routed wires ends short of setup.

What is left, with its cause:

- Slew: on the last netlist the added diodes sit on nets that the router takes
  round crowded ground, and each round of diodes and routes lengthens some of
  them (1.62 ns at ss on the worst). The diodes need a bound on the length of
  the nets they join, or a buffer beside the pin in their place.
- Setup: -0.109 ns at ss from ``u_ahb.hs_addr`` to ``u_config.hs_rdata``, 13
  endpoints, on the last netlist; the flow's own reading ends at -0.166 ns.
- Clock nets: the roots of gated trees whose registers lie in the far bands
  drive up to 1.4 mm (0.520 ns at ss on the first layout), and two register
  clock pins read 161.5 ps at tt; clock nets are kept out of every repair.
- Clock insertion in ``shift``: 4.75 ns against 4.5; the scan clock's port
  buffer adds 0.23 ns, and the spine's length sets the balance.
- The pending row for antennas no longer has a failure under it.
