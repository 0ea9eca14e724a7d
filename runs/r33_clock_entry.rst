r33: cells of the clock entry
=============================

In the layout of release 1.2.1 (r32) the steady high phase at the register
clock pins at ss runs 0.397 ns past half the period on ``core_clk`` and 0.636
and 0.653 ns on ``fmt_clk`` (``func10g``, ``func5g``), against 0.3 ns. The
clock report's stage tables put most of it at the clock entry: the test
multiplexer (``mux2_8``) adds 0.29 to 0.30 ns to every clock, and the switch's
``or2_4`` 0.24 ns to ``fmt_clk``. Both are non-inverting cells whose output
falls later than it rises. The trunk's inverters, by contrast, alternate, so
that each takes back what the one before it added.

``make clock_entry`` (``scripts/clock_entry.py``) times each candidate entry,
from a port driven by a ``buf_2`` as the constraints give it to the first
stage of the tree, at ss and ff with the late derate of 1.05. Each net carries
the load that r32 gives it: the trunks of three bands (0.120 pF, 0.080 pF for
``fmt_clk``), a switch leg with the enable flop's clock inverter (0.016 pF), a
NAND input (0.006 pF), the ``hclk`` root buffer (0.004 pF). The stretch is what
the chain adds to the high phase at the registers, each stage signed by the
polarity of its output. The prediction adds the trees' own 0.10 to 0.13 ns at
ss. Figures in ns.

.. list-table:: Candidates, ss (ff)
   :header-rows: 1

   * - Clock
     - Entry
     - Stages
     - Delay
     - Stretch
     - Predicted at registers, ss
   * - ``core_clk``
     - ``mux2_8``, lead ``clkinv_8`` (1.2.1)
     - 2
     - 0.678 (0.256)
     - +0.269 (+0.066)
     - +0.37 to +0.40
   * - ``core_clk``
     - ``mux2i_4``, ``clkinv_8``
     - 2
     - 0.596 (0.219)
     - +0.467 (+0.189)
     - +0.57 to +0.60
   * - ``core_clk``
     - ``mux2i_4``, ``inv_8``
     - 2
     - 0.644 (0.241)
     - +0.288 (+0.090)
     - +0.39 to +0.42
   * - ``core_clk``
     - ``clkinv_2``, ``mux2_8``, ``clkinv_8``
     - 3
     - 1.089 (0.371)
     - -0.320 (-0.077)
     - -0.22 to -0.19
   * - ``core_clk``
     - ``clkinv_4``, ``mux2_4``, ``clkinv_8``
     - 3
     - 1.065 (0.390)
     - -0.185 (-0.072)
     - -0.09 to -0.06
   * - ``core_clk``
     - ``nand2_4``, ``nand2_8``
     - 2
     - 0.529 (0.211)
     - -0.018 (-0.020)
     - +0.08 to +0.11
   * - ``bc_clk``
     - ``mux2_8``, lead ``clkinv_8`` (1.2.1)
     - 2
     - 0.652 (0.244)
     - +0.266 (+0.064)
     - +0.37 to +0.40
   * - ``bc_clk``
     - ``nand2_4``, ``nand2_8``
     - 2
     - 0.484 (0.191)
     - -0.016 (-0.014)
     - +0.08 to +0.11
   * - ``hclk``
     - ``mux2_8`` (1.2.1)
     - 1
     - 0.304 (0.112)
     - +0.305 (+0.065)
     - +0.41 to +0.44
   * - ``hclk``
     - ``nand2_4``, ``nand2_8``
     - 2
     - 0.308 (0.108)
     - -0.013 (0.000)
     - +0.09 to +0.12
   * - ``shift``
     - port buffer ``buf_8``, ``mux2_8`` from A1, lead ``clkinv_8`` (1.2.1)
     - 3
     - 0.977 (0.372)
     - +0.250 (+0.058)
     - +0.35 to +0.38
   * - ``shift``
     - port buffer ``buf_8``, ``nand2_4``, ``nand2_8`` from B
     - 3
     - 0.820 (0.326)
     - -0.025 (-0.031)
     - +0.08 to +0.11
   * - ``fmt_clk``, ``bc2x_clk`` leg
     - ``mux2_8``, ``and2_4``, ``or2_4``, lead ``clkinv_8`` (1.2.1)
     - 4
     - 1.262 (0.443)
     - +0.490 (+0.143)
     - +0.59 to +0.62
   * - ``fmt_clk``, ``bc2x_clk`` leg
     - ``mux2_8``, NAND-NAND switch ``nand2_4``, ``nand2_8``
     - 3
     - 0.771 (0.291)
     - +0.313 (+0.067)
     - +0.41 to +0.44
   * - ``fmt_clk``, ``bc2x_clk`` leg
     - ``mux2_8``, ``clkinv_2``, NOR form ``nor2_4``, ``nor2_4``, lead ``clkinv_8``
     - 5
     - 1.154 (0.436)
     - +0.522 (+0.143)
     - +0.62 to +0.65
   * - ``fmt_clk``, ``bc2x_clk`` leg
     - ``nand2_4``, ``nand2_8``, ``nand2_4``, ``nand2_8``
     - 4
     - 0.748 (0.281)
     - -0.012 (-0.003)
     - +0.09 to +0.12
   * - ``fmt_clk``, ``bc_clk`` leg
     - ``mux2_8``, ``and2_4``, ``or2_4``, lead ``clkinv_8`` (1.2.1)
     - 4
     - 1.319 (0.464)
     - +0.484 (+0.140)
     - +0.58 to +0.61
   * - ``fmt_clk``, ``bc_clk`` leg
     - ``nand2_4``, ``nand2_8``, ``nand2_4``, ``nand2_8``
     - 4
     - 0.985 (0.371)
     - -0.017 (-0.010)
     - +0.08 to +0.11

The full table, with ``mux2i_1`` and ``mux2i_2`` and each stage's share, is
``build/clock_entry/table.rpt``. The model of the 1.2.1 entry predicts 0.37 to
0.40 ns on ``core_clk`` and 0.58 to 0.62 ns on ``fmt_clk``, against 0.397 and
0.636 to 0.653 ns measured on r32.

The inverting multiplexer does not help: ``mux2i`` rises through two PMOS
devices in series and its output rise is 0.3 to 0.6 ns slower than its fall,
which a following inverter of ordinary drive cannot take back. An inverter in
front of and behind the present ``mux2_8`` turns its difference round (-0.32
ns), one stage more on every clock. A NOR form of the switch rises slowly
through its series PMOS, and its two stages do not match at these loads.

The NAND pair is chosen for the multiplexers and the switch. A ``nand2`` falls
through two NMOS devices in series and rises through one PMOS device, so its
rise and fall are close, and the second NAND of each pair takes back what the
first leaves. The multiplexer's output NAND and the switch's output NAND
(``nand2_8``) drive the trunks directly, without the inverter of 1.2.1, so
every clock keeps its number of stages from the port to the trunk. The entry is
also 0.15 to 0.51 ns faster at ss on every clock but ``hclk``, whose delay
stays at 0.31 ns. The residue is under 0.03 ns at both
corners on every clock and in ``shift``, which leaves 0.18 ns under the limit
with the trees' share.

The pad cells of r32 took back part of the entry's stretch: a pad on an
inverted stretch was a cell that falls later than it rises
(``dlymetal6s6s_1``, 0.28 to 0.34 ns), which on a balanced entry would shorten
the high phase by as much. The pads are therefore taken from cells whose rise
and fall differ by 0.03 ns or less at ss on both stretches:
``clkdlybuf4s50_2`` (+0.02), ``clkdlybuf4s25_1`` (-0.02), ``clkdlybuf4s15_1``
(+0.01) and ``clkbuf_2`` (0.00), at a load of 0.02 pF and a slew of 0.25 ns.

Not checked here: the table times each chain alone, with the loads of r32, so
the layout's own figures come from the clock report of the new layout.
