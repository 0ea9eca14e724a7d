t21 and t22: the narrowest fmt_clk pulse
========================================

The requirements ask that the rate switch produce no ``fmt_clk`` pulse
narrower than half the faster period, 12.475 / 2 = 6.2375 ns. Since commit
6dfc89c (release 1.3) the timed switch check had held each phase only to the
lesser of 6.2375 ns and the steady 10.24 Gb/s phase of its kind, and to
5.9375 ns (half the period less the 0.3 ns duty-cycle limit) before the first
rate write. It passed on the layout of r34, whose steady high phase lay under
6.2375 ns at every watched point, and only counted those phases. Commits
70c9251, e9c44b6 and 25a2c50 hold every high phase from the release of
``rst_n`` to 6.2375 ns again and let a miss pass only down to the figure that
the pending list gives for the corner (``doc/checks.rst``, Timed rate switch
simulation).

t21: both layouts against the floor
-----------------------------------

The layouts were rebuilt from the committed files at ``THREADS`` = 6:
``make gds`` in 14 min (final DEF md5 fb42476f, as r34) and ``make
eco_layout`` in 6 min 33 s (2c66fb6a, as e13). ``make check_switch_timed`` and
``make eco_check_switch_timed`` with the new rule and no pending row failed at
both corners, with the first errors

::

    206.4667 ns: fmt_clk high phase of 6.1977 ns at u_clocks.u_fmt_nand/Y, shorter than 6.2375 ns
    209.4349 ns: fmt_clk high phase of 6.1421 ns at u_formatter.ser_valid/CLK, shorter than 6.2375 ns

Steady 10.24 Gb/s high phase, which is also the shortest of each point over
the whole run (24 rate changes, 16 resets during changes), in ns:

.. list-table::
   :header-rows: 1

   * - Point
     - 1.3, ss
     - 1.3, ff
     - ECO, ss
     - ECO, ff
   * - ``u_clocks.u_fmt_nand/Y`` (switch output)
     - 6.1977
     - 6.2166
     - 6.1977
     - 6.2166
   * - ``u_clocks.u_rst_fmt_sync.stage2/CLK``
     - 6.1773
     - 6.1999
     - 6.1774
     - 6.2000
   * - ``u_formatter.ser_valid/CLK``
     - 6.1421
     - 6.1758
     - 6.1444
     - 6.1761
   * - ``u_formatter.held_word[72]/CLK``
     - 6.1840
     - 6.2000
     - 6.1841
     - 6.2001
   * - ``u_formatter.held_word[49]/CLK``
     - 6.1726
     - 6.1876
     - 6.1727
     - 6.1877

The clock report of r34 (``make clocks``, static timing on extracted wires)
gives the ``fmt_clk`` high phase over all 231 registers as 6.110 to 6.182 ns
at ss and 6.173 to 6.199 ns at ff. Its stage table to the register farthest
from an even duty cycle shows where the high phase goes:

.. list-table:: ss, to ``u_formatter.ser_word[89]``; ff, to ``u_formatter.ser_word[76]`` (ns on the high phase)
   :header-rows: 1

   * - Stages
     - ss
     - ff
   * - test multiplexer (``nand2_4``, ``nand2_8``)
     - -0.021
     - -0.004
   * - switch leg gate (``nand2_4``)
     - +0.013
     - +0.020
   * - switch output (``nand2_8`` into the trunk)
     - -0.033
     - -0.038
   * - trunk and spine (``clkinv_16``)
     - -0.026
     - -0.020
   * - pads, tap, tree levels and leaf (``clkdlybuf4s``, ``clkbuf``)
     - -0.060
     - -0.022
   * - total
     - -0.127
     - -0.064

No stage adds more than 0.02 ns, and the switch cuts no phase: every phase
through the rate changes is at least the steady one. The miss is listed as
``check_switch_timed.high_phase`` and ``eco_check_switch_timed.high_phase``
in ``signoff/pending``, with the figures above. With the rows in place both
checks pass at both corners with the listed miss, as

::

    FAIL high_phase: 10625 fmt_clk high phases under the 6.2375 ns floor, the shortest 6.1421 ns at u_formatter.ser_valid/CLK, listed as pending down to 6.1420 ns
    timed rate switch passed but for the listed high phase miss

``make check_switch_timed_bad`` failed on all five broken inputs with the
listed figures in force: the rising-edge enable mutant (a 2.55 ns high phase),
the enable 5.5 ns late (1.87 ns), the switch output rising 0.4 ns late at ss
(5.80 ns) and 0.1 ns late at ff (6.088 ns at ``held_word[49]``, under the
listed 6.176 ns), and a pending row without figures. Under the old rule the
0.1 ns case would have passed, since 6.04 ns at ss lies above 5.9375 ns.
Realignment: ``ser_valid`` back at most 0.846 crossings after a write at ss
and 0.640 at ff on 1.3's layout, 0.847 and 0.640 on the ECO's.

t22: leg gates that rise later than they fall
---------------------------------------------

The high phase needs 0.13 ns more at ss and 0.07 ns at ff, added at or before
the switch output, while the ``fmt_clk`` high and low phases stay within
0.3 ns of half the period. A non-inverting entry cell (``or2_4``, ``mux2_8``)
adds about four times as much at ss as at ff (``runs/r33_clock_entry.rst``),
so it cannot give 0.07 ns at ff without passing the duty-cycle limit at ss.
Candidate leg gates were timed in the model of ``make clock_entry`` (the last
six chains of ``scripts/clock_entry.py``, with the loads of r33), against the
NAND legs at the same loads. ``o21ai`` with ``A2`` held low is the NAND of
``A1`` and ``B1``, and its output rises through two PMOS devices in series.
What each adds at the switch output:

.. list-table:: Change of the entry's stretch against the NAND legs, ns
   :header-rows: 1

   * - Leg gate, output gate
     - ss
     - ff
   * - ``o21ai_4``, ``nand2_8``
     - +0.286
     - +0.109
   * - ``o21ai_4``, ``nand2_4``
     - +0.233
     - +0.067
   * - ``o21ai_2``, ``nand2_8``
     - +0.358
     - +0.134
   * - ``nand2_4``, ``nand3_4``
     - +0.171
     - +0.015

``o21ai_4`` legs into the ``nand2_8`` output were laid out from scratch on
the branch ``high-phase`` (commit 4863ed7: RTL, the constraints' case pins,
the tree and scan scripts, the tests' pin names, the clock report's inverting
cells), ``make gds`` 23 min, final DEF md5 ea29fc65:

- timed switch check with no pending row: pass; shortest high phase 6.3831 ns
  at ss and 6.2723 ns at ff (``ser_valid``), 6.4205 and 6.2996 ns at the
  switch output; steady 5.12 Gb/s phases within 0.177 ns of half the period;
- clock report, every mode and corner: pass; ``fmt_clk`` high phase 6.353 to
  6.431 ns at ss (0.194 ns off half the period) and 6.274 to 6.295 ns at ff;
  ``core_clk`` 0.258 ns off at ss (0.200 on r34) from its own tree, which the
  new placement changed; insertion 4.109 ns functional and 4.356 ns in
  ``shift`` at ss, skew 0.440 ns;
- sign-off ``--only slack,electrical``: pass, setup +0.253 ns, hold +0.082 ns;
  ``--only lock,design,bench,coverage,mutants``: pass.

The tower mask ECO on that layout (``make eco_layout``, 6 min, final DEF
92cbd495; frozen table regenerated, 19 cells removed against 6) gave, in
sign-off ``--only slack,electrical,frozen,goals``: frozen and slack pass
(setup +0.137 ns, hold +0.083 ns), but 12 pins over the 0.5 ns slew limit at
ss (worst 0.510 ns at ``eco_mask_scan_enable_12/A``) and 474 cells added
against the goal of 398 (392 on 1.3's layout): the import took 140 gates
against 107 and rewired 11 registers against 1, because the new layout's
repairs changed the cones at the change point, and 117 repeaters were placed
against 94. The ECO's timed switch check passed (6.385 ns at ss, 6.273 ns at
ff). The layout was not taken, since it would trade the ECO's met cells goal
and its clean slew for the floor; the miss stays listed on both layouts.
