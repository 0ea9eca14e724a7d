Kingaroy-TPP clock trees
========================

Every clock of ``kingaroy_tpp`` enters at the west edge and passes its test
multiplexer (``u_clocks.u_*_tmux``). ``fmt_clk`` also passes the switch, whose
cells and enable flops are placed beside the multiplexers. The three clocks that
reach the whole strip (``core_clk``, ``bc_clk`` and ``fmt_clk``) are carried
by express trunks to the middle of their regions, and from there by spines
running east and west along each band that holds their registers: the middle
band between the macro rows, the south band below the averages memories and
the north band above the pedestal memories. The tree builder works only below
the register taps and the clock gates on the spines. Delay cells in front of
the taps and gates then bring every register to one common latency. ``hclk``
serves the AHB slave at the west end with a tree of its own, padded at its root
to the same latency, since in ``shift`` it is a branch of the scan clock.
``bc2x_clk`` drives only the switch leg and its enable flop, and has no tree.

Trunks and spines
-----------------

The strip is 5 mm long and fed from its west end, so the registers at the east
end lie 4.7 mm of wire from the clock pins whatever the topology, about 2 ns at
the slow corner. A spine that runs from the west end reaches the west regions
2 ns sooner than the east ones, and every tree but the farthest then needs
that difference in delay cells. Feeding each spine at the middle of its
regions halves the spread of the wire lengths: the nearest regions are reached
through 2.4 mm of trunk and the farthest through 4.7 mm, on either side. The
trunk carries no taps, and the latest register is reached through the same
length of wire as before, so wire rather than delay cells takes up most of
the difference between near and far regions.

Each multiplexer's output NAND (for ``fmt_clk``, the switch's ``u_fmt_nand``)
drives the first stage of one trunk for each band itself. A trunk
climbs from the pins to its band, then runs east, with an inverter at least
every 1,000 um, to the feed point halfway between the clock's westernmost and
easternmost regions. There a spine stage starts each way, with a further stage
every second region. Inverters are used because a ``clkinv_16`` drives a 1 mm
trunk in about half the time of a ``clkbuf_16`` at the slow corner.

The bands beyond the macro rows have spines of their own. With one spine in the
middle band, a tree for the registers of a far band climbed 550 um through a
channel between the memories and took one or two buffer levels more than a tree
beside its tap, and the latest register of the layout came 0.45 ns later on the
clock stage's estimates (run records r21 to r29). A trunk of its own
for each band, rather than a riser off the middle band's trunk at the feed
point, saves one stage on the far bands.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - test multiplexers
     - ``nand2_4`` legs and a ``nand2_8`` output, as in the RTL
   * - switch gates
     - ``nand2_4`` legs and a ``nand2_8`` output, as in the RTL
   * - ``scan_clk`` port buffer
     - ``buf_8`` beside the multiplexers
   * - trunk and spine stages
     - ``clkinv_16``
   * - regions
     - 10, 521 um wide, the last ending at the east core edge
   * - feed point
     - halfway between the clock's outermost regions (x = 2,384 um for
       ``core_clk``)
   * - spine rows
     - middle band centre (``core_clk`` 20 um above, ``fmt_clk`` 20 um below),
       and the centre of the south and north bands (``core_clk`` 8 um above,
       ``fmt_clk`` 8 um below)
   * - register taps
     - ``clkbuf_16`` or ``clkinv_8`` driving the first tree level, or
       ``clkbuf_4`` or ``clkinv_2`` in front of the tree's own root where that
       root's net is slow
   * - gate taps
     - ``clkbuf_16`` or ``clkinv_8``, driving their gates directly, taken out
       where their gates come latest
   * - trunk and spine rule
     - ``clock_spine``, three times the spacing of each layer at its default
       width, since a stage's delay comes from its driver and load and a wider
       wire only adds capacitance
   * - trunk and spine layers
     - met3 and met4, as for every clock net that reaches no register
   * - clock gates
     - ``sky130_fd_sc_hd__sdlclkp_4``, one level, beside their gate tap
   * - pad cells, both stretches
     - ``clkdlybuf4s50_2``, ``clkdlybuf4s25_1``, ``clkdlybuf4s15_1``, ``clkbuf_2``

Taps and trees
--------------

Every region has a register tap for each band that holds registers of the
clock, a tap of its own for the serializer's output registers, and one gate tap
for each band's clock gates. All of them hang on the band's spine where it
passes the region. A tap on an inverted stretch of a spine is an inverter, so
that every tap gives the true clock. A band of a region with fewer than three
registers joins the nearest group of the same band instead of taking a tap of
its own, since a lone register on its own tap is reached by one long wire. A
register placed in a channel between the memories of a row counts to the band
at the nearer edge of the row. In an earlier build of r34 a register near the
top of the averages row hung on a south-band tree, whose leaf drove
it through 340 um of wire up the channel at 228 ps of slew at the typical
corner.

Once the tree builder has built the tree below a register tap, the tap takes
over the tree's root: the root buffer goes, and the tap, sized up, drives the
first level itself, one stage fewer on every register. The root stays where
its net's slew at the slow corner exceeds 0.28 ns on the placement estimates
(``CTS_MERGE_SLEW``), since the tap sees a slower edge from the spine than it
gave the root. A tree net whose slew exceeds 0.32 ns (``CTS_SPLIT_SLEW``) is
split between its driver and a copy beside it, each driving the half of the
loads along the net's longer side. Such nets came out about 30% slower at
sign-off's extraction than on the estimates, past the 0.5 ns slew limit, and
the repairs leave clock nets alone. The tree builder bounds the skew of each
tree to 0.25 ns and builds leaf clusters of up to 40 registers over 250 um.

A clock gate whose registers lie in several regions or bands is copied into
each of them, with its enable and test enable shared, so that no gated tree
crosses a region boundary or a macro row. Fewer than three registers in a band
of a region join the copy of the nearest region in that band, or the copy of
another band where that lies more than three regions nearer
(``CTS_GATE_CROSSING``). In the first build of r34 a lone register of
the capture unit at the west end had joined the copy of its gate 3,000 um
away, whose tree then set the common latency at 5.73 ns. The copies carry
the gate's name with ``_r``, the region number, and ``n`` or ``s`` for the
north and south bands. The gates stand beside their gate tap. While the latest
point of the layout is a gate behind a buffering gate tap, that tap is taken
out and its gates hang on the spine itself, one stage sooner.

The serializer's output registers (``ser_word``, ``ser_valid``, ``ser_first``)
are placed in a block directly above their pins before the rest of the logic,
and share one tap.

Each memory port has a clock gate of its own in the memory's wrapper
(``u_port0_gate``, ``u_port1_gate``), which drives only the port's clock pin.
These 26 gates are taken like the other gates: each stands beside the gate tap
of its band, south for the averages and mask memories and north for the
pedestal memories, and the tree builder buffers the one wire to the port where
it needs to. The port is therefore clocked one gate later than a register of
its band. The memory samples its inputs at that edge and gives read data after
the falling edge that follows, so the later edge shortens the half-cycle read
into the register beside the port by the gate's delay, about 0.3 ns at the slow
corner, and lengthens the path into the port by as much.

The nets that the clock stage adds are named after their driving cell with
``_net`` appended. A net must not share a cell's name, because a parasitic
reader takes ``NAME:N`` for a pin of the cell and drops the wire.

Switch and scan clock
---------------------

The switch enable flops are clocked on the falling edge of their leg at the
switch inputs, ahead of every tree, behind a ``clkdlybuf4s50_1`` and a
``clkdlybuf4s25_1`` each. The delay cells move their clock about 1.3 ns later
at the slow corner, so that the ``bc_clk`` registers that feed them (the reset
synchronizer and the switch select) meet setup at the end of the tree. The
enable still changes well inside the low phase of its leg. The enable flops are
not part of any domain's skew, and are listed as clocked apart for port timing
in the sign-off configuration.

The switch's ``bc_clk`` leg comes from an output NAND of its own
(``u_bc_tmux_leg``), beside the one that drives the ``bc_clk`` trunks, so both
legs reach the switch through the same cells and load. In an earlier build of
r34 the switch took its ``bc_clk`` leg from the NAND that drives the
trunks, and that leg came 0.32 ns later at ss than the ``bc2x_clk`` one. The
``fmt_clk`` registers, balanced in ``func5g``, then came early in ``func10g``
and stretched the ``bc_clk`` domain's skew to 0.600 ns. The clock stage places
the multiplexers of both legs beside their clock pins and the switch halfway
between them, since placement had left the ``bc_clk`` multiplexer among its
registers, 250 um east. The trees are balanced in ``func5g``, which runs the
switch on the leg that ``shift`` also uses.

``scan_clk`` reaches the scan legs of the four multiplexers through one port
buffer beside them, since sign-off holds every port that switches in some mode
to a buffer or pad, and ``scan_clk`` switches in the functional modes as data.
The buffer is a ``buf_8``, which at this load passes the edge 0.05 ns sooner at
the slow corner than the ``clkbuf_16`` that the placement's port buffering gave
it.

Balancing
---------

After the tree builder has built the trees below the taps and gates, the
latest register below each tap, gate tap and gate is timed at the slow corner
with placed wires. Estimates then follow the extraction rules of the slow
corner. Delay cells are added in front of each tap until its registers reach
the target. A gate tap takes the delay that all of its gates need, and each
gate then the rest. A cell that overshoots is taken out and a smaller one
tried. The target is 3.5 ns. Where a point reaches its registers later than
that, the latest one sets the common latency instead. In r34 the trees are
balanced to 3.835 ns on placed wires, set by ``clock_core_tap2_middle``, with
54 trunk and spine cells, 35 gate copies and 188 pad cells. The tree as
built is listed in ``build/flow/cts/clock_tree.rpt`` (cells, pad counts, and
for each point its latency before padding and the remaining difference).

The entry adds little to the high phase, because each NAND of a pair takes
back the difference between the rise and fall of the one before it
(``runs/r33_clock_entry.rst``). The pads must not upset that, so both
stretches take pad cells whose rise and fall differ by 0.03 ns or less at the
slow corner. The pads of release 1.2.1 were chosen the other way, to take back
the 0.3 ns that its ``mux2`` multiplexers and ``or2`` switch added.

Routing moves the arrivals from the balance at the slow corner, and not evenly:
the spines carry more capacitance once routed than the placement estimate
gives them. The ``clock_trim`` stage therefore trims the pads on the routed
database, timed in ``shift`` at the slow corner on extracted wires. Every point
whose latest register lies past 4.30 ns (``CLOCK_TRIM_LIMIT``) loses the
smallest pad step that covers the excess: a pad swapped for a shorter one of
its own list or taken out, landing at most 0.25 ns below the limit, or 0.5 ns
where the pad cells offer nothing finer. A pad that a spine feeds is left
alone, since a change there reroutes the whole spine, which then comes out
longer than its first route. The ``eco_shift`` stage then repairs hold in
``shift``, the ``eco`` stage setup, hold and limits in ``func10g``, and the
``eco_limits`` stage slew and capacitance in ``shift`` on the extracted wires
of the buffers that the two before it added.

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
- each memory port: the clock arrival at its gate and at the port, and the
  setup slack of the gate's enable. These are recorded, not judged, since the
  memories are not registers of the skew groups and the enable's setup is a
  timing check of sign-off.

Measured
--------

Final layout of r34, extracted wires, in ns. Skew is the spread of the
arrivals. The memory ports' clock pins are among the ``core_clk`` endpoints.
In ``func10g`` the ``bc_clk`` domain also holds the ``fmt_clk`` registers.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ``core_clk``
     - ``bc_clk``
     - ``fmt_clk``
     - ``hclk``
     - capture, hand-over, output skew
   * - ``func10g``, slow
     - 3.624 to 4.078 (0.455)
     - 3.688 to 3.908 (0.220)
     - 3.688 to 3.877 (0.190)
     - 3.512 to 3.881
     - 0.284, 0.305, 0.219
   * - ``func10g``, fast
     - 1.372 to 1.535 (0.162)
     - 1.399 to 1.493 (0.093)
     - 1.399 to 1.470 (0.070)
     - 1.294 to 1.424
     - 0.135, 0.081, 0.078
   * - ``func5g``, slow
     - 3.624 to 4.078 (0.455)
     - 3.765 to 3.968 (0.204)
     - 3.779 to 3.968 (0.189)
     - 3.512 to 3.881
     - 0.284, 0.305, 0.195
   * - ``func5g``, fast
     - 1.372 to 1.535 (0.162)
     - 1.423 to 1.493 (0.070)
     - 1.423 to 1.493 (0.070)
     - 1.294 to 1.424
     - 0.135, 0.081, 0.070

In ``shift`` the registers are clocked from 3.746 to 4.271 ns (0.525) at the
slow corner and from 1.386 to 1.614 ns (0.227) at the fast one. Every
insertion and skew limit is met in every mode at both corners, the insertion
limit with at least 0.22 ns in hand. The ``hclk`` tree spreads 0.370 ns at the
slow corner, because the clock stage split its root net and the copy drives
the far half of the AHB registers, and its near half sets the early end of
the ``shift`` skew (``runs/r34_layout.rst``). The memory port gates are
clocked from 3.22 to 3.39 ns and their ports from 3.82 to 4.00 ns in
``func10g`` at ss, and each gate's enable meets setup with 2.45 ns or more.
The layout has 187 pad cells (175 in r32), and the largest sum of pad delay on
one path is 2.31 ns (``hclk``, padded for ``shift``).

The steady high phase at the register clock pins lies within 0.200 ns of
half the period on ``core_clk`` and 0.127 ns on ``fmt_clk`` at the slow corner,
and within 0.074 ns at the fast one, against 0.3 ns. At most registers it is
now shorter than half the period: at the farthest ``core_clk`` register the
entry's NAND pair takes 0.070 ns, the clock gate 0.082 ns and the gated tree's
root 0.040 ns. On ``fmt_clk`` the high phase is therefore shorter than the
requirement's narrowest pulse, half the ``bc2x_clk`` period (6.2375 ns), at
every register: 6.110 to 6.182 ns at ss and 6.173 to 6.199 ns at ff, a listed
miss (Kingaroy-TPP integration notes, Resets and rate change). The
``bc_clk`` and ``hclk`` high phases, recorded but not
judged, lie within 0.095 and 0.079 ns at the slow corner. In release 1.2.1
the ``mux2_8`` multiplexers and the ``or2_4`` switch made the high phase up to
0.397 ns (``core_clk``) and 0.653 ns (``fmt_clk``) longer than half the
period at the slow corner, a listed miss. The timed rate-switch simulation
sees the steady ``fmt_clk`` phases at 10.24 Gb/s at the sampled registers
within 0.10 ns of half the period (Kingaroy-TPP integration notes, Resets and
rate change).
