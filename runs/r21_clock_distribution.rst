r21 to r29: clock distribution fed at the middle of the strip
==============================================================

The stage tables of r20 showed where release 1.0 spent its clock latency. The
latest register in ``shift`` at ss (4.550 ns) lay at the east end of the
``core_clk`` spine, which ran from the west end with taps hung all along it.
Every other register was padded up to that end with delay cells: 250 pads at
the clock stage, up to three on one path. The high phase at the registers came
out 0.55 ns (``core_clk``) to 1.09 ns (``fmt_clk``) longer than half the period
at ss, from the test multiplexers (0.30 ns), the switch's ``or2_2`` (0.48 ns)
and its ``and2_2`` (0.11 ns), and the pads on inverted stretches.

The distribution was redesigned at those causes. Runs r21 to r29 each took the
flow from the clock stage to the final layout; several ideas were judged at the
clock stage alone, on the placement estimates of the latest register below
each tap ("natural" latency, ``func5g`` at ss).

Clock stage
-----------

.. list-table::
   :header-rows: 1

   * - Change
     - Latest natural latency (ns)
     - Pads
   * - release 1.0 (r19)
     - 4.043
     - 250
   * - one express trunk to the middle of the regions, spines both ways, no
       lead inverter, switch gates sized up
     - 4.066
     - 229
   * - the same with spines of their own along the south and north bands, fed
       by risers at the feed point
     - 4.090
     - 185
   * - taps take over their tree's root, gates hang on true stretches of the
       spines
     - 3.962
     - 230
   * - tree builder: inverters allowed / leaf clusters 150 um, 30 registers /
       buffers every 500 um / clusters 250 um, 40 registers
     - 4.105 / 4.109 / 4.107 / 3.930
     - 233 / 219 / 233 / 211
   * - without the band spines
     - 4.406
     - 421
   * - a trunk of its own for each band instead of risers
     - 3.861
     - 319
   * - trunk stages every 1,300 um instead of 1,000
     - 3.851
     - 315
   * - a lead inverter (``clkinv_8``) at each multiplexer in front of the
       trunks
     - 3.828
     - 295
   * - gate taps kept, taken out only while their gates are the latest point
     - 3.807
     - 246
   * - pads chosen by polarity, the first pad at a spine no longer the finest
     - 3.788
     - 154

With one spine in the middle band, the latest points were the south and north
trees: a root beside its tap in the middle band drove 575 um through a channel
between the memories and the tree builder added up to four buffer levels in
the band (2.3 ns below the tap of ``clock_core_tap3_south``). Band spines took
0.45 ns off the latest point. Trunks per band saved the riser stage, and the
lead inverter took three trunk inputs off the multiplexer, whose rise had grown
to 0.60 ns under them. The express trunk alone saves little on the far end
(0.38 ns a millimetre against 0.43 on a tapped spine): the gain is in the near
regions, which are reached through 2.4 mm of trunk instead of a few hundred
microns and need no pads of 2 ns.

Routed
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion at ss, functional / ``shift`` (ns)
     - Skew at ss (ns)
     - Setup at ss (ns)
     - Pads
   * - r21
     - one trunk, band risers, merged taps, gates on the spines
     - 4.282 / 4.494
     - 0.424
     - not kept
     - 229
   * - r22
     - first pad at a spine the finest cell, trim limit 4.30 ns
     - 4.334 / 4.540
     - 0.651 (over)
     - not kept
     - 293
   * - r23
     - a trunk for each band
     - 4.144 / 4.357
     - 0.396
     - +0.052
     - 315
   * - r24
     - lead inverters, gate taps taken out only where latest
     - 4.106 / 4.320
     - 0.310
     - +0.047
     - 245
   * - r25
     - routed repairs in ``shift``, then ``func10g``, then limits in
       ``shift`` (commit 87adf4a)
     - 4.089 / 4.304
     - 0.306
     - +0.113
     - 245
   * - r26
     - pads by polarity, slow tree nets split
     - 4.075 / 4.289
     - 0.384
     - +0.026
     - 150
   * - r27
     - taps take over a root only where its net is fast (0.28 ns)
     - 4.202 / 4.421
     - 0.418
     - -1.486
     - 161
   * - r28
     - r27 with the repair settings closing every end within reach
     - 4.171 / 4.385
     - 0.354
     - +0.347
     - 175
   * - r29
     - every tap takes over its root and gives it back where its net then
       comes out slow; gated roots beside their gates where slow (commit
       2b91506)
     - 4.061 / 4.267
     - 0.463
     - +0.270
     - 154

Figures are the project's clock report and timing on the flow's extraction.
Three of the runs failed on something other than the trees:

- r24: the routed repair in ``shift`` took its slew margin from 10 to 50%
  and buffered the bus read paths, which ``shift`` does not time; ``func10g``
  then read -3.76 ns at ss. The order of the routed rounds became ``shift``
  hold, then ``func10g`` setup, hold and limits, then limits in ``shift``
  without margin (``eco_limits``).
- r25: sign-off's extraction read 6 pins over the 0.5 ns slew limit, at the
  leaf inputs below ``clock_core_tap2_north`` (0.517 ns; 0.416 ns on the
  flow's extraction). Sign-off reads these tree nets about 25% slower. The
  clock stage now splits a tree net whose estimated slew passes 0.32 ns, and a
  tap that took over its root gives it back when its net then passes it.
- r27: the bus read paths (``u_ahb.hs_addr`` to ``u_config.hs_rdata``) ended
  2.4 ns short after the repair at the clock stage, whose log says it took the
  worst end as out of reach and stopped early. The same paths were +0.11 ns
  in r25 and +0.03 ns in r26 with the same placement. r28 and r29 set the
  repairs to close every end within reach (``tools/repair_settings.tcl``).

The latest register in ``shift`` at ss, before and after (``make clocks``):

.. list-table::
   :header-rows: 1

   * - Stage
     - r19 (ns)
     - r29 (ns)
   * - port buffer
     - 0.321 (``clkbuf_16``)
     - 0.270 (``buf_8``)
   * - test multiplexer
     - 0.294
     - 0.361
   * - lead
     - 0.161
     - 0.188
   * - trunk and spine stages
     - 2.018 (five spine stages)
     - 1.822 (three trunk, three spine stages)
   * - pads
     - 0.298 (one, fed by the spine)
     - 0.889 (two, ``dlymetal6s6s_1`` and ``clkbuf_1``)
   * - tap, gate, tree
     - 1.455 (gate tap, gate, root, leaf)
     - 0.525 (tap, leaf)
   * - register
     - 4.550
     - 4.267

In r29 the latest register in ``shift`` is a padded one
(``u_formatter.hand_valid``); the latest unpadded point on the estimates is
``clock_core_tap1_north``. The clock trim found no point over its limit of
4.30 ns and changed no pad.

Pads and hold buffers, final layout, before (r19, as counted in r20) and after
(r29):

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - r29
   * - pad cells
     - 222
     - 154
   * - largest pad delay from a port to one register at ss
     - 2.663 ns (``hclk`` and ``scan_clk``, 4 pads)
     - 2.573 ns (``hclk`` and ``scan_clk``, 3 pads)
   * - the same for ``core_clk`` / ``bc_clk`` / ``fmt_clk``
     - 2.264 / 1.829 / 1.627 ns
     - 1.495 / 1.818 / 1.344 ns
   * - hold buffers (``hold*`` cells)
     - 3,806
     - 2,704

``hclk`` serves only the AHB slave at the west end, where its natural latency
is 1.1 ns, and is padded to the common latency because it is a branch of
``scan_clk`` in ``shift``.

Port buffer of ``scan_clk``
---------------------------

``scan_clk`` reaches the five test multiplexers through one buffer, which the
placement's port buffering put there because ``scan_clk`` is data in the
functional modes. A copy of the r19 layout with the buffer taken out and the
pin wired to the multiplexers failed sign-off's electrical check
(``port_buffers: 1 ports meet logic with no buffer or pad between:
scan_clk``), so the pin keeps one driver, chosen by its delay to the core
multiplexer's output in ``shift`` at ss on the r19 layout:

.. list-table::
   :header-rows: 1

   * - Cell
     - Buffer output (ns)
     - Multiplexer output (ns)
   * - ``clkbuf_16`` (r19)
     - 0.321
     - 0.616
   * - ``clkbuf_8``
     - 0.305
     - 0.609
   * - ``buf_16``
     - 0.326
     - 0.619
   * - ``buf_12``
     - 0.285
     - 0.577
   * - ``buf_8``
     - 0.271
     - 0.569
   * - ``buf_6``
     - 0.264
     - 0.568
   * - ``buf_4``
     - 0.294
     - 0.611

``buf_8`` was taken, 0.05 ns sooner than the ``clkbuf_16`` with drive to
spare. The other clock pins (``core_clk``, ``bc_clk``, ``bc2x_clk``, ``hclk``)
drive their multiplexer directly, with no port buffer. In ``shift`` the buffer
and the multiplexer's other input still put about 0.21 ns on every register.

Duty cycle
----------

The switch's ``or2_4`` and ``and2_4`` add 0.24 and -0.02 ns to the high phase
where the RTL's ``or2_2`` and ``and2_2`` added 0.48 and 0.11 ns. Pads in front
of inverting taps now shorten it (``dlymetal6s6s_1``, -0.32 ns on the latest
register above). The test multiplexers still add 0.28 to 0.30 ns to every
register, and no ``mux2`` size falls within 0.2 ns of its rise. In r29 the
high phase exceeds half the period by up to 0.62 ns at ss (``core_clk`` and
``fmt_clk``), against 0.80 in r25 and 1.09 in r19, and meets 0.3 ns at ff.
