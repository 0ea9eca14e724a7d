r32: layout of release 1.2
==========================

The layout of release 1.2, built by ``make gds`` with six threads from the
RTL with the memory port clock gates and the flow of commit 9641d8a (the
repairs and recovery of ``runs/r31_area_recovery.rst``). A rebuild of every
stage from the clock tree on with six threads in another folder gave the same
DEF, stage by stage.

.. list-table:: Stages after detailed routing, flow extraction at ss
   :header-rows: 1

   * - Stage
     - Setup ``func10g`` (ns)
     - Hold ff (ns)
     - Slew over 0.5 ns
     - Edit
   * - ``detail_route``
     - +0.428
     - +0.083
     - 0
     -
   * - ``recover``
     - -0.037
     - +0.083
     - 19 (0.796 ns)
     - 9,546 cells sized, 72 diodes for sign-off's antenna reading
   * - ``clock_trim``
     - no change
     -
     -
     - no pad changed
   * - ``eco_shift``
     - +5.985 in ``shift``
     - +0.063 in ``shift``
     - 0
     - 223 cells (hold in ``shift``, limits)
   * - ``eco``
     - +0.154
     - +0.080
     - 0
     - 92 cells (setup, hold, 39 drivers sized up on nets within a quarter
       of the slew limit)
   * - ``eco_limits``
     - no change
     -
     - 0
     - none

Clock figures (``make clocks``): insertion at ss 3.595 to 3.977 ns in the
functional modes and 3.830 to 4.212 ns in ``shift``, at ff at most 1.621 ns;
skew at most 0.382 ns at ss and 0.220 ns at ff; 175 pad cells; the duty
cycle at ss 0.40 ns over on ``core_clk`` and 0.65 ns on ``fmt_clk``
(listed). Update loop at ss (``make timing``): +0.179, +0.162, +0.172,
+0.153, +0.158, +0.206 ns in lanes 0 to 5. Hold buffers 2,170 (r29: 2,704).
Views: all 32 compared arcs of the six models within 4.5 ps (``make
views_compare``). Timed rate switch at ss and ff passed (``make
check_switch_timed``), steady ``fmt_clk`` low phase at 10.24 Gb/s 5.671 to
6.013 ns at ss.
