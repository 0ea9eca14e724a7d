Kingaroy-TPP clock trees
========================

Every clock of ``kingaroy_tpp`` enters at the west edge and passes its test
multiplexer (``u_clocks.u_*_tmux``). ``fmt_clk`` also passes the switch, whose
cells and enable flops are placed beside the multiplexers. The three clocks that
reach the whole strip (``core_clk``, ``bc_clk`` and ``fmt_clk``) each have a
spine of hand-placed inverters running east along the middle band. The tree
builder works only below the spine's register taps and below the clock gates.
Delay cells in front of the taps and gates then bring every register to one
common latency. ``hclk`` serves the AHB slave at the west end with a tree of its
own, padded at its root to the same latency. ``bc2x_clk`` drives only the switch
leg and its enable flop, and has no tree.

Spines
------

Each spine starts with a small lead inverter beside its multiplexer (for
``fmt_clk``, beside ``u_fmt_or``), so that the multiplexer drives a light load.
The test multiplexers are sized up from the RTL's ``mux2_2`` to ``mux2_8`` in
the layout, which at the slow corner brings the first spine stage 0.07 ns
sooner on ``core_clk`` and 0.15 ns sooner on ``bc_clk``, whose multiplexer
also drives the switch leg.
The lead drives the first spine stage, which carries the trunk up to the middle
band and east. The strip is cut into regions, and a spine stage stands at every
second region boundary, where it carries the trunk on. Inverters are used
because a ``clkinv_16`` drives a 1 mm trunk in about half the time of a
``clkbuf_16`` at the slow corner. Every region has a register tap for each band
that holds registers of the clock (south, middle and north of the macro rows),
a tap of its own for the serializer's output registers, and one gate tap for the
clock gates of the region. All of them hang on the trunk where it passes. A tap
on an inverted stretch of the trunk is an inverter, so that every tap gives the
true clock.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - test multiplexers
     - ``mux2_8`` (``mux2_2`` in the RTL)
   * - lead and spine stages
     - ``clkinv_4``, then ``clkinv_16``
   * - regions
     - 10, 521 um wide (1,000 um nominal for a stage, two regions a stage, the
       last region ending at the east core edge)
   * - spine stages
     - at regions 0, 2, 4, 6 and 8 (for ``fmt_clk`` up to 4), about 1,045 um
       apart
   * - register taps
     - ``clkbuf_4`` or ``clkinv_2``, each with the tree's root buffer beside it
   * - gate taps
     - ``clkbuf_16`` or ``clkinv_8``, driving their gates directly
   * - spine rows
     - middle band centre, ``core_clk`` 20 um above, ``fmt_clk`` 20 um below
   * - trunk rule
     - ``clock_spine``, three times the spacing of each layer at its default
       width, since a stage's delay comes from its driver and load and a wider
       wire only adds capacitance
   * - trunk layers
     - met3 and met4, as for every clock net that reaches no register
   * - clock gates
     - ``sky130_fd_sc_hd__sdlclkp_4``, one level, beside their gate tap
   * - pad cells
     - ``clkdlybuf4s50_1``, ``clkdlybuf4s15_1`` and ``clkbuf_1``

A register tap drives only the root buffer of its tree, which is moved beside
the tap once the tree is built, so that the small tap sees a short wire. A root
that also clocks registers directly stays where the tree builder put it. A band
of a region with fewer than three registers joins the nearest group of the same
band instead of taking a tap of its own, since a lone register on its own tap
is reached by one long wire (197 ps of slew at the typical corner). The tree
builder bounds the skew of each tree to 0.25 ns. Without a bound it clocked the
mask memory 1 ns before the registers of its own tap.

A clock gate whose registers lie in several regions or bands is copied into
each of them, with its enable and test enable shared, so that no gated tree
crosses a region boundary or a macro row. A tree that spans two bands is
routed through a channel that the tree builder does not see, and its slew
broke the limit. Fewer than three registers in a band of a region join the
copy of the nearest region in that band. The copies carry the gate's name with
``_r``, the region number, and ``n`` or ``s`` for the north and south
bands. The gates stand beside their gate tap, so that every gated tree starts
at the spine like the register trees.

The serializer's output registers (``ser_word``, ``ser_valid``, ``ser_first``)
are placed in a block directly above their pins before the rest of the logic,
and share one tap.

The nets that the clock stage adds are named after their driving cell with
``_net`` appended. A net must not share a cell's name, because a parasitic
reader takes ``NAME:N`` for a pin of the cell and drops the wire.

Switch and scan clock
---------------------

The switch enable flops are clocked on the falling edge of their leg at the
switch inputs, ahead of every tree, behind one ``clkdlybuf4s50_1`` each. The
delay cell moves their clock about 0.8 ns later at the slow corner, so that the
``bc_clk`` registers that feed them (the reset synchronizer and the switch
select) meet setup at the end of the tree. The enable still changes well inside
the low phase of its leg. The enable flops are not part of any domain's skew,
and are listed as clocked apart for port timing in the sign-off configuration.

In ``func5g`` and ``shift`` the switch runs on its ``bc_clk`` leg, whose
multiplexer also drives the ``bc_clk`` spine, so that leg is the later one. The
trees are balanced in ``func5g`` for that reason. In ``shift``, ``scan_clk``
reaches the five multiplexers through its port buffer, a ``clkbuf_16`` beside
them, which puts about 0.25 ns on every tree in ``shift`` alone.

Balancing
---------

After the tree builder has built the trees below the taps and gates, the
latest register below each tap, gate tap and gate is timed at the slow corner
with placed wires. Estimates then follow the extraction rules of the slow
corner. Delay cells are added in front of each tap until its registers reach
the target. A gate tap takes the delay that all of its gates need, and each
gate then the rest. A cell that overshoots is taken out and a smaller one tried.

The target is 3.5 ns. Where a point reaches its registers later than that, the
latest one sets the common latency instead, so that the trees stay balanced.
In r19 the trees are balanced to 4.04 ns on placed wires, set by the
registers of the north band's tap at the east end (``clock_core_tap9_north``),
with 250 pad cells and 56 gate copies. The spine's length sets the latency,
about 0.45 ns for each stage. The tree
as built is listed in ``build/flow/cts/clock_tree.rpt`` (cells, pad counts, and
for each point its latency before padding and the remaining difference).

Routing moves the arrivals by -0.08 to +0.51 ns from the balance at the slow
corner, and not evenly. The spine wires carry more capacitance once routed
than the placement estimate gives them, and a third of it is coupling. The
roots of trees whose registers lie in the far bands drive up to 1.4 mm of
routed wire, and some tree nets grow more where the router detours round
crowded ground.

The ``clock_trim`` stage therefore trims the pads on the routed database,
timed in ``shift`` at the slow corner on extracted wires. Every point whose
latest register lies past 4.40 ns (``CLOCK_TRIM_LIMIT``) loses the smallest pad
step that covers the excess: a pad swapped for a shorter one or taken out,
landing at most 0.25 ns below the limit, or 0.5 ns where the pad cells offer
nothing finer. A pad that a spine feeds is left alone, since a change there
reroutes the whole spine, which then comes out longer than its first route.
The ``eco`` and ``eco_shift`` stages then repair hold and limits in
``func10g`` and in ``shift``. On r19 the trim changed 86 pads.

Limits
------

The clock report (``make clocks``, ``scripts/clock_report.tcl``) reads every
register clock pin in each mode (``func10g``, ``func5g``, ``shift``) at the slow
and fast corners, on the extracted wires of the final layout. Arrivals are the
late clock arrivals, derates included. An item fails where its limit is missed,
unless the pending list of sign-off holds it as ``clock_report.<item>`` with its
reason. A pending list that cannot be read fails the report.

.. list-table::
   :header-rows: 1

   * - Item
     - Check
     - Limit
   * - ``insertion``
     - insertion from each clock port, every register of the clock
     - 4.5 ns
   * - ``skew``
     - skew within each domain
     - 0.6 ns
   * - ``skew``
     - skew at the capture (``bc_clk`` to ``core_clk``), hand-over
       (``core_clk`` to ``bc_clk``) and output (``bc_clk`` to ``fmt_clk``)
       registers, taken over both ends of every path between the clocks
     - 0.6 ns
   * - ``skew``
     - skew over all registers in ``shift``
     - 0.6 ns
   * - ``duty_cycle``
     - steady high and low phase at the register clock pins of ``core_clk``
       and ``fmt_clk`` (the ``bc2x_clk`` leg in ``func10g``, the ``bc_clk``
       leg in ``func5g``), each against half the period
     - 0.3 ns (``CLOCK_DUTY_LIMIT``)

The high phase runs from the late rising to the late falling arrival at each
pin, as the timed simulation at the slow corner sees it on the late delays.
The report also gives the shortest phases that end on the early arrival and
start on the late one, which are not judged.

The constraints set no clock-path transition limit, so the report records the
largest slew at a register clock pin without judging it. Sign-off holds it to
150 ps at the typical corner.

The report also lists:

- every stage from the port to the earliest and the latest register of each
  clock, and to the register farthest from an even duty cycle, with its cell,
  the rising and falling arrival at its output, the increment of each, and
  what the stage adds to the high phase,
- the pad cells (``clock_pad*``) by master, and for each clock the largest sum
  of pad delay from the port to one register.

Measured
--------

Final layout of r19, extracted wires, in ns. Skew is the spread of the
arrivals.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ``core_clk``
     - ``bc_clk``
     - ``fmt_clk``
     - ``hclk``
     - capture, hand-over, output skew
   * - ``func10g``, slow
     - 3.782 to 4.288 (0.506)
     - 3.926 to 4.221 (0.295)
     - 3.926 to 4.126 (0.200)
     - 4.014 to 4.020
     - 0.382, 0.308, 0.200
   * - ``func10g``, fast
     - 1.406 to 1.671 (0.265)
     - 1.464 to 1.643 (0.179)
     - 1.464 to 1.574 (0.109)
     - 1.544 to 1.546
     - 0.193, 0.120, 0.109
   * - ``func5g``, slow
     - 3.782 to 4.288 (0.506)
     - 3.946 to 4.221 (0.275)
     - 3.980 to 4.180 (0.200)
     - 4.014 to 4.020
     - 0.382, 0.308, 0.221
   * - ``func5g``, fast
     - 1.406 to 1.671 (0.265)
     - 1.484 to 1.643 (0.159)
     - 1.484 to 1.594 (0.109)
     - 1.544 to 1.546
     - 0.193, 0.120, 0.109

In ``shift`` the registers are clocked from 4.044 to 4.550 ns (0.506) at the
slow corner and from 1.507 to 1.772 ns (0.265) at the fast one.

Every skew limit is met in every mode at both corners, and the insertion limit
in the functional modes at both corners and in ``shift`` at the fast corner.
In ``shift`` the insertion limit is missed by 0.05 ns at the slow corner, at
the east end of the core spine, whose natural latency carries the scan
clock's port buffer and multiplexer on top of five spine stages
(``runs/r15_clock_trim.rst``). The report lists the stages to the latest
register of each clock.
