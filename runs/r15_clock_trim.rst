r15 to r19: eco stages and shift insertion
==========================================

Every clock pin must reach every register within 4.5 ns at ss and ff. On the
layout of s02 the functional modes reached 3.92 to 4.43 ns at ss and ``shift``
4.17 to 4.69 ns. The clock report now lists the stages to the latest register
of each clock (``make clocks``). In ``shift`` at ss on the r14 layout:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - ns
   * - port buffer of ``scan_clk``
     - ``clkbuf_16``
     - 0.323
   * - test multiplexer ``u_bc_tmux``
     - ``mux2_8``
     - 0.332
   * - lead inverter
     - ``clkinv_4``
     - 0.176
   * - spine stages 0 and 2
     - ``clkinv_16``
     - 0.797
   * - three pads
     - ``clkdlybuf4s50_1``, ``clkdlybuf4s15_1`` x 2
     - 1.735
   * - tap, tree root, level, leaf
     - ``clkinv_2``, ``clkbuf_16`` x 3
     - 1.396

Every tap and gate had at least one pad. The pads bring each point to the
latest point found on the placement estimates, and after extraction every
tree came out 0.26 to 0.4 ns later than estimated, the padded ones as much as
the latest one. ``shift`` adds the port buffer and the multiplexer's other
input, about 0.26 ns, to every tree.

Eco stages
----------

The routed database now passes three eco stages before fill, all run by
``flow/scripts/eco.tcl``: it measures slack and limits at ss and ff on
extracted wires, starts an incremental global route, sources an edits file,
places only new and changed cells with the rest locked, destroys the wires of
every net whose pins changed or moved, routes them again, repairs antennas
where needed, and measures again. It fails on a router or DRC marker, an
unrouted touched net, a wiring fault, an antenna violation or an edit that
names a missing object (seen on four bad edit files and on a cell placed over
another). An edits file that changes nothing passes the database through.
On the s02 layout, hand-written edits (a second root beside each of two gates
for the far leaves, one register moved to the next leaf) took the 8 slew pins
over 0.5 ns to none and the tt clock-pin slew from 173.2 to 137.6 ps, with
setup and hold unchanged, in 19 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Mode
     - Edits
   * - ``clock_trim``
     - ``shift``
     - ``flow/eco/clock_trim.tcl``: each point whose latest register lies past
       ``CLOCK_TRIM_LIMIT`` (4.40 ns) loses the smallest pad step that covers
       the excess, within ``CLOCK_TRIM_ALLOWANCE`` (0.25 ns)
   * - ``eco``
     - ``func10g``
     - ``flow/eco/repairs.tcl``: setup, hold, then slew and capacitance
   * - ``eco_shift``
     - ``shift``
     - ``flow/eco/repairs_shift.tcl``: hold, then slew and capacitance

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion at ss, functional / ``shift`` (ns)
     - Skew, ``shift`` (ns)
   * - r12
     - none on the trees
     - up to 4.500 / 4.764
     - 0.575
   * - r13
     - leaf clusters of up to 30 registers
     - latest point by estimate 4.199 (was 3.976); run stopped at global
       route
     - not measured
   * - r14
     - spines at default width with triple spacing
     - up to 4.376 / 4.636
     - 0.449
   * - r15
     - pads trimmed on the routed database, spines included
     - spine nets rerouted 26% longer, slew 0.610 ns at
       ``clock_core_spine6/A``
     - not measured
   * - r16
     - trim only off the spines
     - 3.78 to 4.29 / 4.04 to 4.55
     - 0.505
   * - r18
     - pads behind the taps, so that every pad can be trimmed
     - up to 4.397 / 4.547, spine stages slower with the taps on them
     - 0.604 (over)
   * - r19
     - r16 with a coarser trim step where no finer one is open
     - 3.78 to 4.29 / 4.04 to 4.55
     - 0.506

A pad changed on a spine rerouted the whole spine net, which came out longer
than its first route, so the trim leaves those pads alone. With the pads
behind the taps (r18) every pad could be trimmed, but the taps then loaded the
spines directly and the east end came no earlier. In r19 the latest register
in ``shift`` (``u_capture.core_sample[286]``, 4.550 ns) lies behind the east
end's gate tap, whose only pad a spine feeds:

.. list-table::
   :header-rows: 1

   * - Stage
     - ns
   * - port buffer, multiplexer, lead
     - 0.777
   * - five spine stages
     - 2.018
   * - pad on the spine (``clkbuf_1``)
     - 0.298
   * - gate tap, clock gate, root, leaf
     - 1.455

The functional modes meet the limit at both corners and ``shift`` meets it
at ff. ``shift`` at ss misses it by 0.05 ns and stays in
``signoff/pending``. What is left to try is an express trunk without taps to
the east half of the strip, which would take about 0.1 ns off each of its
stages, or ``scan_clk`` entering its multiplexers without a port buffer of its
own (0.32 ns), which the rule that every port has a buffer forbids.
