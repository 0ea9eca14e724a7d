Runs
====

Each row is a run of the flow that decided something. Slack is at the slow
corner (ss, 100 C, 1.60 V) in ``func10g`` unless a record says otherwise,
with the constraints' derates and uncertainty. Before the clock tree it is
taken with ideal clocks and placement parasitics. Area is the synthesized
standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router DRC
     - Cells, area (um2)
     - Record
   * - r01
     - 7f0c727
     - synthesis
     -
     -
     -
     -
     -
     - 39,745, 398,137
     - `First synthesis and the choice of LANES <r01_synthesis.rst>`_
   * - r02
     - 7f0c727
     - placement
     - -0.634 (core_clk)
     - not kept
     - not run
     - up to 276% (global placement estimate)
     - not run
     - 39,745, 398,137
     - `First placement <r02_first_placement.rst>`_
   * - r03
     - 629a1b6
     - placement
     - +0.550 (core_clk)
     - 0
     - not run
     - none reported
     - not run
     - 39,465, 397,974
     - `Placement with channel blockages <r03_placement.rst>`_
