Kingaroy-TPP integration notes
==============================

``kingaroy_tpp`` is a hard block of 4994.22 x 1248.48 um, with its signals on
met1 to met4 and its supplies on met5. The digitizer sits on its north edge,
the link serializer on its south edge, and clocks, resets, the AHB-Lite bus
and the scan ports enter on the west edge. The east edge has no pins. Ports,
registers and the AHB map are specified in the Kingaroy-TPP interface, and the
function, resets and rate change in the Kingaroy-TPP specification. Figures
here come from the layout of run r34 and its views unless a line names
another run.

Release 1.4.1
-------------

Release 1.4.1 adds the register ``TOWER_MASK`` at 0x0028 as an ECO on the
layout of 1.3 (Kingaroy-TPP tower mask ECO), as 1.4 did, with a smaller
change. The ports, their pin shapes and the pin order are those of 1.3 (the
three pin CSV files of the views are byte-identical). ``make eco_views``
builds the views of the ECO's layout into ``build/eco/views``, and ``make
eco_views_diff`` compares them with those of 1.3:

- the abstract (LEF) is identical to 1.3's; no port net is routed again
  (in 1.4 the router had moved ``ahb_wdata[7]``, which changed two of its
  antenna figures);
- every Liberty model keeps its pins and arcs. At ss and the smallest load,
  the clock-to-output of ``ahb_rdata[23:0]`` grows by up to 0.063 ns
  (``ahb_rdata[1]``, 5.266 to 5.329 ns; 0.197 ns in 1.4), the minimum
  ``core_clk`` period of the model by 0.078 ns (9.830 to 9.908 ns, against
  the 9.98 ns of ``core_clk``) and that of ``hclk`` by 0.016 ns (7.216 to
  7.232 ns; 7.928 ns in 1.4). Single table entries move by up to 0.225 ns
  (``ser_word[81]`` in shift at ss, at one slew and load, 5.575 to 5.796 ns);
  every other first entry moves by at most 0.045 ns (the setup of ``rst_n``
  at ss).

The figures of the sections below are those of 1.3 (r34); the ECO's own are in
the ECO document (Targets and results).

Views
-----

``make views`` builds every view from the final layout into ``build/views``,
and ``make views_compare`` and ``make views_bad`` check them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Built by
   * - layout
     - ``gds/kingaroy_tpp.gds``
     - the final GDS, memories and cells merged
   * - abstract
     - ``lef/kingaroy_tpp.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, the met5 blanket
       obstruction taken out
   * - netlist
     - ``netlist/kingaroy_tpp.v``
     - the final netlist, without fill, tap and diode cells
   * - timing models
     - ``lib/kingaroy_tpp_MODE_CORNER.lib``
     - ``write_timing_model``, one session for each of ``func10g``,
       ``func5g`` and ``shift`` at ss, tt and ff
   * - parasitics
     - ``spef/kingaroy_tpp_CORNER.spef``
     - extraction with the kit's max, nominal and min rules
   * - constraints
     - ``sdc/kingaroy_tpp_MODE_CORNER.sdc``
     - ``scripts/standalone_sdc.tcl``, see the constraints document (Hand-off
       constraints)
   * - pin order
     - ``pins/north.csv``, ``south.csv``, ``west.csv``
     - ``scripts/pin_order.py`` from the final DEF

The abstract covers met1 to met4 with obstructions that leave no routable gap
over the block. Its only met5 shapes are the supply pins, 22 straps each for
``VDD`` and ``VSS``, 1.6 um wide at a 56 um pitch, centred at y = 24.48 +
56k um (``VDD``) and 52.48 + 56k um (``VSS``), from x = 10.12 to 4984.10 um.
The chip's met5 straps must lie on these. The memories take ``vccd1`` and
``vssd1`` from the same nets.

Pins
----

Each CSV file lists ``order, pin, direction, layer, x_um, y_um`` and the pin
shape, in um from the block origin. North and south count from west to east,
west from south to north. The 289 north pins (``dig_sample``, ``dig_bcr``) and
114 south pins (``ser_word``, ``ser_valid``, ``ser_first``) are on met2, the
131 west pins on met3. The digitizer pins stand above their lanes, not in bit
order, and the serializer pins run in name order at a 0.92 um pitch, so each
neighbour places against the file and not against the bus index.

Clock insertion
---------------

Insertion is the late clock arrival from each clock pin to its registers on
extracted wires, derates included (``make clocks``, run r34). The ``bc_clk``
rows leave out the registers behind the switch, which have rows of their own.

.. list-table::
   :header-rows: 1

   * - Pin
     - Mode
     - ss (ns)
     - ff (ns)
   * - ``bc_clk``
     - ``func10g``, ``func5g``
     - 3.765 to 3.908
     - 1.427 to 1.493
   * - ``core_clk``, registers and memory ports
     - ``func10g``, ``func5g``
     - 3.624 to 4.078
     - 1.372 to 1.535
   * - ``bc2x_clk``, through the switch to ``fmt_clk``
     - ``func10g``
     - 3.688 to 3.877
     - 1.399 to 1.470
   * - ``bc_clk``, through the switch to ``fmt_clk``
     - ``func5g``
     - 3.779 to 3.968
     - 1.423 to 1.493
   * - ``hclk``
     - ``func10g``, ``func5g``
     - 3.512 to 3.881
     - 1.294 to 1.424
   * - ``scan_clk``
     - ``shift``
     - 3.746 to 4.271
     - 1.386 to 1.614

The limit is 4.5 ns, met at both corners in every mode with at least 0.22 ns
in hand. Release 1.3 builds the test multiplexers and the switch of NAND
pairs, and gives the switch's two legs output NANDs of the same load, so
``fmt_clk`` reaches its registers within 0.09 ns of the same time at either
rate. The ``hclk`` tree spreads 0.37 ns at ss (0.04 ns in 1.2.1), because the
clock stage split its root net. The chip balances the neighbours' clocks
against these figures. The digitizer and serializer registers sit within
0.3 ns of their domain's mean arrival, which the port budgets count from.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's own port
registers, as the constraints document (Port budgets) sets out: inputs of the
digitizer and AHB ports 10.0 ns, serializer outputs 5.6 ns in ``func10g`` and
11.2 ns in ``func5g``, AHB outputs 10.0 ns, and every pin 10.0 ns in and out
of ``scan_clk`` in ``shift``. The timing models give these arcs against the
block's clock pins.

``make views_compare`` times 17 ports through each ``func10g`` and ``func5g``
model and flat on the routed block at the same corner, with every port delay
and clock uncertainty at zero on both sides. Each compared arc must agree
within 8 ps, and the check fails on a larger difference, on an arc that has
a path on one side only, and on a report that is missing or ends without its
verdict. Of the 34 arcs at each corner 32 are compared, and all 32 agree in
each of the six models (run r34). Input arcs agree within 0.1 ps, latest
clock-to-output times within 4.4 ps (``ahb_readyout``) and earliest ones
within 4.3 ps (``ahb_rdata[0]``). On the layout of r32 the latest
``ahb_readyout`` output read 4.5 ps.

The tolerance follows from the models' own error. Each output's tables take
the load points of its driving cell, starting at the port's own wire, and the
model writer leaves some of them out (``ser_valid`` rises with no point
between 0.0087 and 0.0893 pF). Flat delay bends over such a span, so
interpolation reads up to 5.8 ps early, which accounts for 4.8 ps of that
``ser_valid`` figure. The late clock-to-output tables also
stand up to 6.1 ps above flat timing at their own index points, while the
early ones agree within 0.6 ps. Swept over every index point and the midpoints
between them, to 0.35 pF and 0.5 ns of clock slew at ss, tt and ff, no output
arc is off by more than 6.1 ps and no input arc by more than 1.1 ps (run r29,
``make views_model_error``). On the views of r32 the same sweep gave at most
5.1 ps on outputs and 1.2 ps on inputs, and on those of r34 it gives 7.89 ps
on outputs (``func10g`` and ``func5g`` at ss) and 0.82 ps on inputs. The 8 ps
tolerance covers the views of r34 with 0.11 ps to spare, so a later layout may
need the tolerance derived again. The model writer has no setting for its index points, so
the same bound holds for a top that loads the ports differently.

.. list-table::
   :header-rows: 1

   * - Port, arc
     - Model at ss (ns)
     - Flat at ss (ns)
   * - ``dig_sample[0]``, setup / hold
     - -1.4705 / 2.3648
     - -1.4705 / 2.3648
   * - ``dig_bcr``, setup / hold
     - -0.5510 / 2.3467
     - -0.5510 / 2.3467
   * - ``ser_word[0]``, latest / earliest output
     - 5.3604 / 4.7139
     - 5.3585 / 4.7177
   * - ``ser_valid``, latest / earliest output
     - 5.2571 / 4.7015
     - 5.2544 / 4.7051
   * - ``ahb_wdata[31]``, setup / hold
     - -2.0415 / 2.8355
     - -2.0415 / 2.8355
   * - ``ahb_rdata[31]``, latest / earliest output
     - 5.6774 / 5.0123
     - 5.6736 / 5.0162
   * - ``rst_n``, setup
     - -0.3597
     - -0.3596
   * - ``hresetn``, setup
     - -1.8772
     - -1.8772

These figures are ``func10g``. Against the views of release 1.2.1 (r32) the
clock arcs moved with the clock entry and the trees built behind it. The
serializer outputs come 0.22 ns sooner (``ser_word[0]`` latest 5.5792 ns in
r32) and ``ser_valid`` 0.52 ns sooner (5.7721 ns). ``dig_sample[0]`` needs
0.38 ns more setup and 0.17 ns less hold, ``dig_bcr`` 0.98 ns less setup and
0.79 ns more hold, ``ahb_wdata[31]`` 0.18 ns less setup and 0.12 ns more hold,
and ``rst_n`` 0.58 ns more setup. ``ahb_rdata[31]`` comes 0.11 ns later. The
``bc2x_clk`` leg reaches the ``fmt_clk`` registers 0.02 to 0.08 ns sooner
through the NAND entry than in r32, and the rest of each change comes with the
placement, trees and repairs of the rebuilt layout. Paths into and out of the memories rest on their
typical-only view with a 10% derate, so the figures that cross a memory
are estimates. The models hold the clock-to-output delays without the
block's 5% cell derate, so the chip must apply 0.95 and 1.05 to the block's
cells. The models are timed with propagated clocks only, and leave out the
block's own clock-to-clock bounds, which need no arc at its pins.

The resets are compared as the models time them. The block bounds ``rst_n``
and ``hresetn`` with ``set_max_delay 9.98 -ignore_clock_latency``, which a
Liberty model cannot hold, so each model gives both resets a clocked setup
check at their synchronizers. The flat side takes the bound back for setup
and then agrees with the model exactly. With the bound in force the flat
setup slack of both resets is positive, against the models' negative figures
above. The chip must therefore keep the
block's bound on both reset nets, because the models do not carry it. Both
resets are false paths for hold and have no hold arc on either side, so their
two hold arcs are left out of the comparison.

Resets and rate change
----------------------

``rst_n`` must be held for at least 200 ns and ``hresetn`` for at least
100 ns, in either order. The rate change is a write of the rate register
followed by the sequence in the Kingaroy-TPP specification (Rate change). The
switch was simulated on the routed netlist with SDF delays at ss and ff
(``make check_switch_timed``, run t21 on the layout of r34): the switch cuts
no phase, no low phase is shorter than the steady 10.24 Gb/s low phase at the
same point, frames realign within four crossings (at most 0.85 crossings
after the write), and no timing check fires but at synchronizer first stages.
The shortest ``fmt_clk`` high phase is the steady one at 10.24 Gb/s: 6.142 ns
at ss and 6.176 ns at ff at the sampled registers, and 6.198 and 6.217 ns at
the switch output, which misses the requirement that no pulse be narrower than
half the faster period, 6.2375 ns; static timing gives 6.110 ns at ss over
all ``fmt_clk`` registers. The steady low phases are 6.29 to 6.33 ns at ss and
6.28 to 6.30 ns at ff, so every steady phase at the sampled registers lies
within 0.10 ns of 6.2375 ns. The registers' own pulse-width checks pass. The
ECO's layout gives the same figures to 3 ps.

Scan
----

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``,
91 to 621 flops long (8,921 in all), shifted at 20 MHz on ``scan_clk`` with
``scan_mode`` and ``scan_en`` high. The switch enable flops are the only flops
outside the chains. ``scan_mode`` must change only while every clock is low.
``rst_n`` and ``hresetn`` must both be asserted after it falls, and the tables
loaded again, since a shift leaves every register and the tables undefined
(Kingaroy-TPP specification, Clocks). Capture is not a timed mode
(constraints document, Scan capture).

Power grid
----------

The grid has met1 rails, met4 straps of 1.6 um every 56 um and met5 straps of
1.6 um every 56 um, which are the block's supply pins. The static drop with
ideal supplies at the 44 met5 pin shapes is 0.083% (1.49 mV) at the workload's
power (run s08). The chip's own drop adds to the block's, so the chip budget
must leave the block at least this share of the 3% limit.

Power
-----

Each port of each memory is clocked through its own clock gate, only at the
edges that select it and at the edge after each access (Kingaroy-TPP
specification, Memories), so memory power follows the accesses. The figures
are at tt on the workload bench, whose core runs at the signed-off period; the
limits add a fixed 8 mW for each 512x32 memory and 4 mW for the 1024x8 to the
memories' own figure.

.. list-table::
   :header-rows: 1

   * - Mode
     - Block (mW)
     - Memories (mW)
     - Other (mW)
     - Source
   * - ``func10g``
     - 232.3
     - 130.8, of which 29.9 in the ports' clocks
     - 101.5, of which 24.4 in the clock trees
     - sign-off run s08
   * - ``func5g``
     - 231.3
     - 130.8
     - 100.5
     - estimate: s08 less half of the 2.0 mW that the ``fmt_clk`` tree and
       the output registers take at 10.24 Gb/s
   * - ``shift``
     - not measured
     - every port clocked at each ``scan_clk`` edge: 14 mW at 20 MHz plus
       the fixed 100 mW
     - not measured
     - estimate from the memory views

The bench's workload runs updates for 37% of its length, and the averages
ports are clocked on 37% of the core edges. A chip that runs updates all the
time clocks them on every edge, and takes about 21 mW more in the averages
memories (6 lanes x 2 ports x 2.77 mW x 0.63).
What was run on the views
-------------------------

The abstract was read back beside the layout (size, every pin's name,
direction, layer and shape, obstructions without a gap, supplies on met5
alone). Each timing model was read back by OpenSTA. The ``func10g`` and
``func5g`` models were compared with the flat routed block at 17 ports, and
the ``shift`` models were not compared, because the compared ports are timed
against their functional clocks. Each stand-alone SDC was read back without a
warning and gave the same worst setup and hold slack as the project SDC on
the routed block. The abstract has not been placed in a chip, and no chip
router or chip strap has been run against it.
