r20: clock stage tables, duty cycle and pads
============================================

The clock report now lists every stage from the port to the earliest and the
latest register of each clock, with the late arrival of the rising and the
falling transition at each stage's output, the increment of each, and what the
stage adds to the high phase at the register. It judges the steady high and
low phases of ``core_clk`` and ``fmt_clk`` at the register clock pins against
half the period, counts the pad cells, and gives the largest sum of pad delay
from a port to one register. The timed rate-switch simulation reports the same
phases from the SDF-annotated netlist. Both ran on the final layout of r19,
unchanged, as the baseline for the changes to the trees.

Stage tables
------------

The latest register in ``shift`` at ss is ``u_capture.core_sample[286]``, at
the east end of the ``core_clk`` spine. A falling arrival comes from the
port's falling edge at 25 ns. Increments follow each transition back to the
one that made it, across an inverter the opposite one.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Master
     - Rise (ns)
     - Fall (ns)
     - Rise incr. (ns)
     - Fall incr. (ns)
   * - port
     - ``scan_clk``
     -
     - 0.000
     - 25.000
     - 0.000
     - 0.000
   * - port buffer
     - ``input27802``
     - ``clkbuf_16``
     - 0.321
     - 25.328
     - 0.321
     - 0.328
   * - test multiplexer
     - ``u_clocks.u_core_tmux``
     - ``mux2_8``
     - 0.616
     - 25.918
     - 0.294
     - 0.590
   * - lead
     - ``clock_core_lead``
     - ``clkinv_4``
     - 26.079
     - 0.777
     - 0.161
     - 0.161
   * - spine stage
     - ``clock_core_spine0``
     - ``clkinv_16``
     - 1.044
     - 26.372
     - 0.267
     - 0.293
   * - spine stage
     - ``clock_core_spine2``
     - ``clkinv_16``
     - 26.898
     - 1.570
     - 0.527
     - 0.526
   * - spine stage
     - ``clock_core_spine4``
     - ``clkinv_16``
     - 2.016
     - 27.349
     - 0.446
     - 0.451
   * - spine stage
     - ``clock_core_spine6``
     - ``clkinv_16``
     - 27.786
     - 2.458
     - 0.437
     - 0.442
   * - spine stage
     - ``clock_core_spine8``
     - ``clkinv_16``
     - 2.795
     - 28.123
     - 0.337
     - 0.337
   * - pad
     - ``clock_pad116``
     - ``clkbuf_1``
     - 3.093
     - 28.398
     - 0.298
     - 0.275
   * - gate tap
     - ``clock_core_gates9``
     - ``clkbuf_16``
     - 3.362
     - 28.669
     - 0.269
     - 0.271
   * - clock gate
     - ``u_capture.u_copy_gate.u_gate_r9n``
     - ``sdlclkp_4``
     - 3.678
     - 28.977
     - 0.316
     - 0.307
   * - tree root
     - ``clkbuf_0__00789__r9n``
     - ``clkbuf_16``
     - 4.112
     - 29.376
     - 0.433
     - 0.399
   * - tree leaf
     - ``clkbuf_leaf_0__00789__r9n``
     - ``clkbuf_16``
     - 4.549
     - 29.812
     - 0.437
     - 0.436
   * - register
     - ``u_capture.core_sample[286]/CLK``
     -
     - 4.550
     - 29.813
     - 0.001
     - 0.001

The earliest register in ``shift`` at ss,
``g_lane[2].u_lane.g_history[0].samples[57]``, is reached at 4.044 ns (fall
29.227 ns) through the same port buffer, multiplexer and lead, then
``clock_core_spine0``, a ``clkdlybuf4s50_1`` pad (1.200 ns), gate tap 2, a
``clkbuf_1`` pad (0.258 ns), its clock gate and a root and leaf. The east end
passes four more spine stages (1.75 ns), which the pads at the west end make
up to within 0.506 ns. The insertion limit of 4.5 ns is missed by 0.05 ns at
the east end, as in r19, and stays listed as pending.

Spine stages, taps and tree buffers rise and fall within 0.05 ns of each
other. The test multiplexer falls 0.29 to 0.30 ns slower than it rises on
every clock in every mode (0.65 against 0.36 ns in the functional modes at
ss). Each ``clkdlybuf4s50_1`` pad rises about 0.08 ns slower than it falls.

Duty cycle
----------

The report takes the high phase at each register clock pin from the late
rising to the late falling arrival, derates included, and the low phase as the
rest of the period. The figure judged is the largest departure of either
phase from half the period over the domain's registers, against 0.3 ns. The
simulation measures the phases at four ``fmt_clk`` and two ``core_clk``
register pins once the output has run at one rate for two frames.

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - Corner
     - Report: high, low (ns)
     - Report: departure (ns)
     - Simulation: high, low (ns)
     - Simulation: departure (ns)
   * - ``fmt_clk``, ``func10g`` (``bc2x_clk`` leg, half 6.2375)
     - ss
     - 7.097 to 7.299, 5.176 to 5.378
     - 1.062
     - 7.056 to 7.230, 5.245 to 5.419
     - 0.992
   * - ``fmt_clk``, ``func5g`` (``bc_clk`` leg, half 12.475)
     - ss
     - 13.364 to 13.566, 11.384 to 11.586
     - 1.091
     - 13.322 to 13.495, 11.455 to 11.628
     - 1.020
   * - ``core_clk`` (half 4.99)
     - ss
     - 5.111 to 5.542, 4.438 to 4.869
     - 0.552
     - 5.118 to 5.516, 4.464 to 4.862
     - 0.526
   * - ``fmt_clk``, ``func10g``
     - ff
     - 6.417 to 6.492, 5.983 to 6.058
     - 0.255
     - 6.408 to 6.480, 5.995 to 6.067
     - 0.242
   * - ``fmt_clk``, ``func5g``
     - ff
     - 12.663 to 12.739, 12.211 to 12.287
     - 0.264
     - 12.655 to 12.726, 12.224 to 12.295
     - 0.251
   * - ``core_clk``
     - ff
     - 4.983 to 5.160, 4.820 to 4.997
     - 0.170
     - 4.984 to 5.152, 4.828 to 4.996
     - 0.162

The simulation agrees with the report once the late derate of 1.05, which the
SDF does not carry, is taken off (``core_clk`` at
``g_lane[1].u_lane.tap_sample[3]``: 0.552 / 1.05 = 0.526 ns). Taken from the
early arrival of the ending edge against the late arrival of the starting one,
the shortest phases at ss in ``func10g`` are 6.634 ns high and 4.802 ns low on
``fmt_clk``, and 4.712 ns high and 4.047 ns low on ``core_clk``.

Every phase is inside 0.3 ns at ff, and none at ss. The high phase is
stretched by the cells that fall slower than they rise: the test multiplexer
(``mux2_8``, 0.30 ns on every clock), and on ``fmt_clk`` the switch's
``and2_2`` leg gate (0.11 ns) and ``u_fmt_or`` (``or2_2``, 0.48 ns in
``func10g``, where it falls in 0.72 ns and rises in 0.24 ns, and 0.52 ns in
``func5g``). On ``core_clk`` at ``g_lane[1].u_lane.tap_sample[3]`` the rest
comes from two ``clkdlybuf4s50_1`` pads on an inverted stretch of the spine
(0.08 ns each), its ``clkinv_2`` tap (0.04 ns) and the first spine stage
(0.03 ns). The miss is listed as pending with these figures.

Pads
----

The final layout holds 222 pad cells (46 ``clkdlybuf4s50_1``, 72
``clkdlybuf4s15_1`` and 104 ``clkbuf_1``). The balance had placed 250, and
the trim changed 86. The largest sum of pad cell delay on any path
from a port to a register at ss:

.. list-table::
   :header-rows: 1

   * - Clock
     - Pads on its paths
     - Largest pad delay (ns)
     - Pads on that path
     - Register
   * - ``bc_clk``
     - 41
     - 1.829
     - 2
     - ``u_capture.capture_sample[0]``
   * - ``core_clk``
     - 177
     - 2.264
     - 3
     - ``g_lane[2].u_lane.g_history[0].samples[92]``
   * - ``fmt_clk``
     - 14
     - 1.627
     - 3
     - ``u_clocks.u_rst_fmt_sync.stage1``
   * - ``hclk``
     - 4
     - 2.663
     - 4
     - ``u_ahb.ahb_rdata[0]``
   * - ``scan_clk`` (``shift``)
     - 222
     - 2.663
     - 4
     - ``u_ahb.ahb_rdata[0]``

The figures are the same in ``func10g`` and ``func5g``.

Checks
------

``make clocks`` passes in all six cases, with the insertion in ``shift`` at ss
and the duty cycle at ss in both functional modes listed as pending.
``make clocks_bad`` fails each of the skew, insertion and duty-cycle items on a
tight limit, with every other item listed, and fails on missing parasitics and
on a missing pending list. The timed simulation passed at ss and ff, and still
fails on its two broken inputs. Its new failure, a bin without steady phases,
was seen once with the steady wait raised beyond the run.

In the functional modes the ``bc_clk`` domain also holds the 231 ``fmt_clk``
registers, because the register search follows the clock through the held
switch gate. In ``func10g`` its earliest register and stage table therefore
come from the ``bc2x_clk`` port. This was noted and not changed.
