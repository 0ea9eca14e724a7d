r04: clock nets with their wires, and an inverter spine
=======================================================

The routed layout of the flow's first complete run read 5.06 to 5.70 ns of
clock insertion at the slow corner in the clock report, while sign-off read a
mean of 3.87 ns for ``core_clk`` and a spine stage of 0.23 ns. The two tools
disagreed because the nets that the clock stage added (spines, taps and pads)
had the names of their driving cells. Sign-off's timer takes ``NAME:N`` in a
parasitic file for pin ``N`` of cell ``NAME``, so it dropped every wire of those
198 nets and warned once for each node (STA-1652, cut off at 1,000). In the
flow's own reader each spine net carried 0.25 to 0.38 pF and a spine stage
took 0.7 to 0.85 ns.

.. code-block:: text

   [WARNING STA-1652] .../ss_100C_1v60.spef line 950558, pin clock_core_spine1:273 not found.
        9   24.9580    0.0763    0.2617    0.6183 ^ clock_core_spine0/X (sky130_fd_sc_hd__clkbuf_16)

The clock stage now names each new net after its cell with ``_net`` appended.
With the wires counted, the trunk itself was the problem: a ``clkbuf_16``
driving 0.3 pF at the slow corner takes 0.6 ns and passes a 0.5 ns edge on to
the next stage. The spine stages are now ``clkinv_16``, which take 0.4 to 0.45 ns
for the same wire, with a tap inverter on each inverted stretch. Gate taps now
drive their gates directly, without a tree of their own.

The same run fixed the buffer tree of ``scan_en``. The shift stage lifted the
constant on ``scan_en`` after the wire estimates had been made, and estimates
leave constant nets out, so ``repair_design`` saw 0 pF on a 1.2 pF net that
reached the copied clock gates in every region. Estimates are now made after
the constant is lifted.

.. list-table:: Sign-off before and after, slow corner unless noted
   :header-rows: 1

   * - Figure
     - Before
     - r04
   * - ``func10g`` setup WNS (ns)
     - -0.624
     - -0.453
   * - ``func10g`` hold WNS at ss, tt, ff (ns)
     - -0.209, -0.145, -0.116
     - +0.163, -0.023, -0.049
   * - ``shift`` hold WNS at ss, tt, ff (ns)
     - -0.288, -0.321, -0.265
     - +0.085, -0.023, -0.049
   * - slew, pins over 0.5 ns
     - 1,493
     - 133
   * - largest port register offset in ``shift`` (ns)
     - 3.12
     - 3.56
   * - clock report insertion, ``func10g`` (ns)
     - 5.06 to 5.70
     - 3.23 to 4.84

The remaining setup miss was the switch enable ``enable_bc2x`` (half a
``bc2x_clk`` period less the tree latency), now read with the real tree. The
early end of ``core_clk`` (3.23 ns) was the mask memory, which the tree builder
had clocked 1 ns ahead of its own tap's registers. Both are taken up in r05.
Timing at the typical corner was not repaired in this run.
