Kingaroy-TPP clock trees
========================

Every clock of ``kingaroy_tpp`` enters at the west edge and passes its test
multiplexer (``u_clocks.u_*_tmux``). ``fmt_clk`` also passes the switch, whose
cells and enable flops are placed beside the multiplexers. The three clocks that
reach the whole strip (``core_clk``, ``bc_clk`` and ``fmt_clk``) each have a
spine of hand-placed buffers running east along the middle band. The tree
builder works only below the spine's taps and below the clock gates. Delay
cells in front of the taps and gates then bring every register to one common
latency. ``hclk`` serves the AHB slave at the west end with a tree of its own,
padded at its root to the same latency. ``bc2x_clk`` drives only the switch leg
and its enable flop, and has no tree.

Spines
------

A spine starts with a buffer beside its multiplexer (for ``fmt_clk``, beside
``u_fmt_or``), which drives the west region and the first pitch. Further
buffers stand one pitch apart, each where the trunk arrives, and carry it on to
the next region. The strip is cut into regions of one pitch, centred on the
spine nodes. Each region has a register tap for each band that holds registers
of the clock (south, middle and north of the macro rows) and one gate tap for
the clock gates of the region. All of them hang on the trunk at the node.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - spine buffers and taps
     - ``sky130_fd_sc_hd__clkbuf_16``
   * - pitch
     - 1,105 um (1,000 um nominal, stretched so that the last node lies half a
       pitch from the east core edge)
   * - spine rows
     - middle band centre, ``core_clk`` 20 um above, ``fmt_clk`` 20 um below
   * - trunk rule
     - ``clock_spine``, twice the width and twice the spacing of each layer
   * - trunk layers
     - met3 and met4, as for every clock net that reaches no register
   * - clock gates
     - ``sky130_fd_sc_hd__sdlclkp_4``, one level, beside their gate tap
   * - pad cells
     - ``clkdlybuf4s50_1``, ``clkdlybuf4s15_1`` and ``clkbuf_1``

A clock gate whose registers lie in several regions is copied into each of
them, with its enable and test enable shared, so that no gated tree crosses a
region boundary. The copies carry the gate's name with ``_r`` and the region
number. The gates stand beside their gate tap, so that every gated tree starts
at the spine like the register trees.

The switch enable flops are clocked at the switch inputs, ahead of every tree,
on the falling edge of their leg. They are not part of any domain's skew, and
their paths from the ``bc_clk`` registers are timed as half-cycle paths.

Balancing
---------

After the tree builder has built the trees below the taps and gates, the
latest register below each tap, gate tap and gate is timed at the slow corner
with placed wires. Estimates then follow the extraction rules of the slow
corner. Delay cells are added in front of each tap until its registers reach
the target. A gate tap takes the delay that all of its gates need, and each
gate then the rest. A cell that overshoots is taken out and a smaller one tried.

The target is 4.0 ns. Where the east regions reach their registers later than
that, the latest one sets the common latency instead, so that the trees stay
balanced. The tree as built is listed in ``build/flow/cts/clock_tree.rpt``
(cells, pad counts and the remaining difference at each point).

Limits
------

The clock report (``make clocks``, ``scripts/clock_report.tcl``) reads every
register clock pin in each mode (``func10g``, ``func5g``, ``shift``) at the slow
and fast corners, on the extracted wires of the final layout. Arrivals are the
late clock arrivals, derates included. It fails where a limit is missed.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
   * - insertion from each clock port, every register of the clock
     - 4.5 ns
   * - skew within each domain
     - 0.6 ns
   * - skew at the capture (``bc_clk`` to ``core_clk``), hand-over
       (``core_clk`` to ``bc_clk``) and output (``bc_clk`` to ``fmt_clk``)
       registers, taken over both ends of every path between the clocks
     - 0.6 ns
   * - skew over all registers in ``shift``
     - 0.6 ns

The constraints set no clock-path transition limit, so the report records the
largest slew at a register clock pin without judging it.

Measured
--------

Final layout, extracted wires, in ns. Skew is the spread of the arrivals.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ``core_clk``
     - ``bc_clk``
     - ``fmt_clk``
     - ``hclk``
     - capture, hand-over, output skew
   * - ``func10g``, slow
     - 5.062 to 5.696 (0.634)
     - 5.170 to 5.702 (0.531)
     - 5.476 to 5.702 (0.225)
     - 5.178 to 5.187
     - 0.489, 0.467, 0.531
   * - ``func10g``, fast
     - 1.855 to 2.083 (0.228)
     - 1.901 to 2.077 (0.175)
     - 1.989 to 2.065 (0.076)
     - 1.980 to 1.985
     - 0.175, 0.116, 0.163
   * - ``func5g``, slow
     - 5.062 to 5.696 (0.634)
     - 5.170 to 5.753 (0.583)
     - 5.528 to 5.753 (0.225)
     - 5.178 to 5.187
     - 0.489, 0.467, 0.583
   * - ``func5g``, fast
     - 1.855 to 2.083 (0.228)
     - 1.901 to 2.087 (0.185)
     - 2.011 to 2.087 (0.076)
     - 1.980 to 1.985
     - 0.175, 0.116, 0.185

In ``shift`` the registers are clocked from 5.159 to 5.851 ns (0.692) at the
slow corner and from 1.890 to 2.122 ns (0.232) at the fast one.

At the fast corner every limit is met. At the slow corner the insertion limit
is missed by up to 1.36 ns, and the skew limit by 0.03 ns in ``core_clk`` and
by 0.09 ns in ``shift``. The spine trunks carry about 0.2 fF/um once routed, so
each pitch costs about 0.6 ns at the slow corner, and the east regions' trees
add about 1.8 ns below the trunk. The placed estimates balanced the trees to
5.04 ns within 0.3 ns. The extracted wires spread them by a further 0.4 ns.
Reaching 4.0 ns needs a faster trunk or shallower trees in the east regions.
The ``bc_clk`` paths into the switch enables, which have half a ``bc2x_clk``
period less the tree's latency, miss setup by 1.22 ns at this latency.
