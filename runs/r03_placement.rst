r03: placement with channel blockages
=====================================

With the fixes of r02, placement meets timing at the slow corner in both
functional modes with ideal clocks, scan flops swapped, clock gates in, 5%
derates (10% on the memories) and the constraints' uncertainty.

.. list-table:: Worst slack by clock (ns)
   :header-rows: 1

   * - Clock
     - Period
     - func10g
     - func5g
     - 5% of the period
   * - core_clk
     - 9.980
     - +0.550
     - +0.550
     - 0.499
   * - bc_clk
     - 24.950
     - +2.586
     - +2.586
     - 1.248
   * - bc2x_clk
     - 12.475
     - +4.016
     - +4.016
     - 0.624
   * - fmt_clk
     - 12.475 / 24.950
     - +5.004
     - +11.505
     - 0.624 / 1.248
   * - hclk
     - 20.000
     - +6.264
     - +6.264
     - 1.000

TNS is 0 in both modes. The worst core_clk path is a lane's filter adder
stage (a full adder chain from the product registers to the scaled output,
8.65 ns of arrival).

.. list-table:: Named paths, func10g (ns)
   :header-rows: 1

   * - Path
     - Slack
   * - half-cycle read, averages port 1 to the read register (R15)
     - +2.842
   * - half-cycle read, pedestals port 1 to acc_rdata
     - +2.423
   * - capture, bc_clk to core_clk (R3)
     - +3.220
   * - hand-over, core_clk to bc_clk (R3)
     - +2.586
   * - output, bc_clk to fmt_clk (R3)
     - +7.529
   * - rate select, configuration to the bc_clk register (R7)
     - +2.586
   * - rate select, bc_clk register to the switch enables (R7)
     - +4.157

The memories have a typical view only. At the slow corner the real read is
planned at twice the typical delay (about 0.5 ns more than the view with its
10% derate), so the half-cycle reads keep about 2.3 ns and 1.9 ns. These
figures are estimates.

The floorplan check gives an outline of 4994.22 x 1248.48 um (aspect 4.000)
and 18.04% utilization outside the macros and their halos. The north
channels, each 60 um wide with 195 tracks on met2 and met4, carry 116 to 177
nets at global placement (59% to 91%). The fullest is channel 2, between
lanes 2 and 3.
