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
   * - r04
     - 9839565 (committed after the run)
     - routed, sign-off slack, limits and clocks
     - -0.453 (bc2x_clk)
     - -0.468
     - -0.049 (ff)
     - 0
     - not kept
     - not kept
     - `Clock nets with their wires, and an inverter spine <r04_clock_spine.rst>`_
   * - r05
     - 9839565 (committed after the run)
     - routed, sign-off slack, limits, clocks, placement, routing, antenna
     - +0.057 (core_clk)
     - 0
     - +0.063 (shift, ff)
     - 0
     - 0
     - 75,023 and 709,363 placed
     - `Three-corner repair, antennas and a repair on the routed wires <r05_routed_closure.rst>`_
   * - s01
     - 2e1663c
     - whole sign-off run
     - +0.188 (ss)
     - 0
     - +0.043 (shift, ff)
     - 0
     - 0 (KLayout: 6 npc.2)
     - 39,379, 710,649 placed
     - `First whole sign-off run <s01_signoff.rst>`_
   * - r06
     - ecd8a6d (committed after the run)
     - routed, sign-off slack, limits, clocks, placement, routing, antenna
     - -0.109 (core_clk)
     - -0.655
     - not read
     - 0
     - 0
     - not read
     - `Antennas as sign-off reads them, scan enable slews, a stronger first clock stage <r06_routed_misses.rst>`_
   * - r07
     - ecd8a6d
     - routed, sign-off slack, limits, clocks, antenna
     - met (v1), -0.256 (v2)
     - 0 (v1)
     - met
     - 0
     - 0
     - 39,379 (unchanged netlist)
     - `npc.2 beside and2_0, two placements compared <r07_npc_padding.rst>`_
   * - s02
     - ecd8a6d
     - whole sign-off run
     - +0.161 (ss)
     - 0
     - +0.041 (shift, ff)
     - 0
     - 0 (KLayout: 8 npc.2)
     - 39,379, 703,931 placed
     - `Whole sign-off run on the layout of r07 <s02_signoff.rst>`_
   * - r08
     - not committed (synthesis-only bound, taken out)
     - routed
     - -0.500 (bus read register)
     - not kept
     - met
     - 0
     - 0
     - 41,698
     - `Margin on the averages update loop <r08_update_loop.rst>`_
   * - r09
     - not committed (settings in the record)
     - routed
     - -0.669
     - not kept
     - met
     - 0
     - 0
     - 39,379
     - `Margin on the averages update loop <r08_update_loop.rst>`_
   * - r10 to r13
     - not committed (settings in the record)
     - routed (r13 stopped at global route)
     - -0.255 to -0.050
     - not kept
     - met
     - 0 (r13: GRT-0116)
     - 0
     - 39,379
     - `Setup after routing, leaf slew and npc.2 <r10_routed_setup.rst>`_
   * - r14
     - a760a77
     - routed, sign-off slack, electrical, clocks, drc, antenna, lvs
     - +0.111
     - 0
     - met
     - 0
     - 0 (KLayout: none)
     - 39,379, 709,980 (sign-off)
     - `Setup after routing, leaf slew and npc.2 <r10_routed_setup.rst>`_
   * - r15 to r18
     - not committed (settings in the record)
     - eco stages
     - +0.027 to +0.082
     - 0
     - met (r16: -0.009 in shift at ff)
     - 0
     - 0
     - 39,379
     - `Eco stages and shift insertion <r15_clock_trim.rst>`_
   * - r19
     - de0a388
     - eco stages, final
     - +0.082
     - 0
     - +0.036 (shift, ff)
     - 0
     - 0
     - 39,379, 762,629 with taps
     - `Eco stages and shift insertion <r15_clock_trim.rst>`_, `Area account <r19_area_account.rst>`_
   * - s03
     - de0a388
     - whole sign-off run
     - +0.145 (ss)
     - 0
     - +0.088 (ff)
     - 0
     - 0 (KLayout: none)
     - 39,886, 726,114 (sign-off)
     - `Whole sign-off run on the layout of r19 <s03_signoff.rst>`_
   * - s04
     - 12f5250
     - release run, ``make signoff`` from a clean checkout
     - +0.145 (ss)
     - 0
     - +0.088 (ff)
     - 0
     - 0 (KLayout: none)
     - 39,886, 726,114 (sign-off)
     - `Release run from a clean checkout <s04_release.rst>`_
   * - r20
     - 963639c
     - clock report and timed rate switch on the final layout of r19
     - as r19
     - as r19
     - as r19
     - as r19
     - as r19
     - as r19
     - `Clock stage tables, duty cycle and pads <r20_stage_tables.rst>`_
   * - r21
     - working copy after 460589b
     - final
     - not kept
     - not kept
     - not kept
     - not kept
     - 0
     - 39,886, as r19; one trunk, band risers, merged taps: insertion 4.28 / 4.49 ns (functional / shift)
     - `Clock distribution fed at the middle of the strip <r21_clock_distribution.rst>`_
   * - r22
     - working copy
     - final
     - not kept
     - not kept
     - not kept
     - not kept
     - 0
     - 39,886, as r19; first pad at a spine the finest: shift skew 0.651 ns, over the limit
     - `Clock distribution fed at the middle of the strip <r21_clock_distribution.rst>`_
   * - r23
     - working copy
     - final
     - +0.052
     - 0
     - not kept
     - not kept
     - 0
     - 39,886, as r19; a trunk for each band: insertion 4.14 / 4.36 ns; 5 slew pins (0.78 ns) after the shift repair
     - `Clock distribution fed at the middle of the strip <r21_clock_distribution.rst>`_
   * - r24
     - working copy
     - final
     - +0.047, then -3.765
     - not kept
     - not kept
     - not kept
     - 0
     - 39,886, as r19; lead inverters, gate taps taken out where latest; the shift repair at 50% slew margin buffered the bus read paths
     - `Clock distribution fed at the middle of the strip <r21_clock_distribution.rst>`_
   * - r25
     - 87adf4a
     - final
     - +0.113
     - 0
     - +0.074 (shift, ff)
     - not kept
     - 0
     - 39,886, as r19; routed repair order changed; sign-off: 6 slew pins over 0.5 ns (0.517)
     - `Clock distribution fed at the middle of the strip <r21_clock_distribution.rst>`_
   * - r26
     - working copy
     - final
     - +0.026
     - 0
     - +0.046 (shift, ff)
     - not kept
     - 0
     - 39,886, as r19; pads by polarity, slow tree nets split: 150 pads
     - `Clock distribution fed at the middle of the strip <r21_clock_distribution.rst>`_
   * - r27
     - working copy
     - final
     - -1.486
     - -406.1
     - +0.088 (shift, ff)
     - not kept
     - 0
     - 39,886, as r19; taps keep their root where fast only: bus read paths 2.4 ns short after an early stop of the repair
     - `Clock distribution fed at the middle of the strip <r21_clock_distribution.rst>`_
   * - r28
     - working copy
     - final
     - +0.347
     - 0
     - +0.028 (shift, ff)
     - not kept
     - 0
     - 39,886, as r19; r27 with the repair settings: shift insertion 4.385 ns, 0.115 ns in hand
     - `Clock distribution fed at the middle of the strip <r21_clock_distribution.rst>`_
   * - r29
     - 2b91506
     - final
     - +0.270
     - 0
     - +0.045 (shift, ff)
     - 0
     - 0
     - 39,886, as r19
     - `Clock distribution fed at the middle of the strip <r21_clock_distribution.rst>`_
   * - s05
     - 710c7d3
     - whole sign-off run
     - +0.320 (ss)
     - 0
     - +0.026 (shift, ff)
     - 0
     - 0 (KLayout: none)
     - 39,886, 741,236 (sign-off)
     - `Whole sign-off run of the layout of r29 <s05_signoff.rst>`_
   * - s06
     - a5dc262
     - release run, ``make signoff`` from a clean checkout
     - +0.320 (ss)
     - 0
     - +0.026 (shift, ff)
     - 0
     - 0 (KLayout: none)
     - 39,886, 741,236 (sign-off)
     - `Release run of 1.1 from a clean checkout <s06_release.rst>`_
   * - r29 accounts
     - 5435195
     - area and power accounts of r29 and s05
     -
     -
     -
     -
     -
     - 39,886, 741,236 (sign-off)
     - `Area and power accounts of release 1.1 <r29_accounts.rst>`_
   * - r29 estimates
     - 887e832
     - estimates against sign-off's extraction on r29
     - +0.04 mean, 0.14 sigma of the excess
     -
     -
     -
     -
     - 39,886
     - `Placement and global-route estimates against extraction <r29_estimates.rst>`_
   * - r29 views
     - 9a486aa
     - model error of the views on r29; sign-off without HOME
     -
     -
     -
     -
     -
     - 39,886
     - `Model error of the views, and sign-off without HOME <r29_views_and_home.rst>`_
   * - r30
     - 6bd437f
     - RTL checks of the memory port clock gates
     -
     -
     -
     -
     -
     - 39,967
     - `Memory port clock gates <r30_memory_clocks.rst>`_
   * - r31
     - 01eeebd
     - attempts at less setup repair, judged after the tree and at the
       global route
     - see the record
     -
     -
     - 0
     -
     - 39,967
     - `Less setup repair and area recovery <r31_area_recovery.rst>`_
   * - r32
     - 9641d8a
     - final
     - +0.153 (flow extraction)
     - 0
     - +0.032 (shift, ff)
     - 0
     - 0
     - 39,967, 662,797
     - `Layout of release 1.2 <r32_layout.rst>`_
   * - s07
     - 7a8a5b1
     - whole sign-off run, failed antenna and electrical
     - +0.104 (ss)
     - 0
     - +0.062 (shift, ff)
     - 0
     - 0
     - 39,967, 662,370 (sign-off)
     - `Whole sign-off run of a first 1.2 layout <s07_signoff.rst>`_
   * - s08
     - 9641d8a
     - whole sign-off run, one netlist simulation failed (listed)
     - +0.103 (ss)
     - 0
     - +0.062 (shift, ff)
     - 0
     - 0 (KLayout: none)
     - 39,967, 662,797 (sign-off)
     - `Whole sign-off run of the layout of r32 <s08_signoff.rst>`_
   * - s09
     - 83986e0
     - release run, ``make signoff`` from a clean checkout
     - +0.103 (ss)
     - 0
     - +0.062 (shift, ff)
     - 0
     - 0 (KLayout: none)
     - 39,967, 662,797 (sign-off)
     - `Release run of 1.2 from a clean checkout <s09_release.rst>`_
   * - t17
     - 40e99ec
     - testbench runs on the RTL and the netlists of r32
     -
     -
     -
     -
     -
     -
     - `Testbench of release 1.2.1 <t17_testbench.rst>`_
   * - s10
     - dde948d
     - whole sign-off run, SIGNOFF PASS
     - +0.103 (ss)
     - 0
     - +0.062 (shift, ff)
     - 0
     - 0 (KLayout: none)
     - 39,967, 662,797 (sign-off)
     - `Whole sign-off run of the layout of r32 with the testbench of 1.2.1 <s10_signoff.rst>`_
   * - s11
     - f5f53a1
     - release run, ``make signoff`` from a clean checkout; own switch
       checks failed
     - +0.103 (ss)
     - 0
     - +0.062 (shift, ff)
     - 0
     - 0 (KLayout: none)
     - 39,967, 662,797 (sign-off)
     - `Release run of f5f53a1, failed in the own checks <s11_release.rst>`_
   * - s12
     - 33d11d7
     - release run, ``make signoff`` from a clean checkout
     - +0.103 (ss)
     - 0
     - +0.062 (shift, ff)
     - 0
     - 0 (KLayout: none)
     - 39,967, 662,797 (sign-off)
     - `Release run of 1.2.1 from a clean checkout <s12_release.rst>`_
   * - r33
     - 4aaf75c
     - timing of candidate clock entries, cells alone
     -
     -
     -
     -
     -
     -
     - `Cells of the clock entry <r33_clock_entry.rst>`_
   * - r34
     - 1511667
     - final layout of release 1.3
     - +0.150 (flow extraction)
     - 0
     - +0.077 (``shift``, ff)
     - 0
     - 0
     - 39,830, 666,300
     - `Layout of release 1.3 <r34_layout.rst>`_
   * - s13
     - 93ec78d
     - whole sign-off run, SIGNOFF FAIL (antenna)
     - +0.279 (ss)
     - 0
     - +0.081 (ff)
     - 0
     - 0 (KLayout: none)
     - 39,830, 666,290 (sign-off)
     - `Whole sign-off run of build 6 of r34 <s13_signoff.rst>`_
   * - s14
     - 1511667
     - whole sign-off run, SIGNOFF PASS
     - +0.279 (ss)
     - 0
     - +0.081 (ff)
     - 0
     - 0 (KLayout: none)
     - 39,830, 666,300 (sign-off)
     - `Whole sign-off run of the layout of r34 <s14_signoff.rst>`_
   * - s15
     - db1af8c
     - release run, ``make signoff`` from a clean checkout
     - +0.279 (ss)
     - 0
     - +0.081 (ff)
     - 0
     - 0 (KLayout: none)
     - 39,830, 666,300 (sign-off)
     - `Release run of 1.3 from a clean checkout <s15_release.rst>`_
   * - s16
     - 742613e
     - whole sign-off run, SIGNOFF PASS
     - +0.279 (ss)
     - 0
     - +0.081 (ff)
     - 0
     - 0 (KLayout: none)
     - 39,830, 666,300 (sign-off)
     - `Whole sign-off run of the layout of r34 before the ECO <s16_signoff.rst>`_
   * - e00
     - 955cc02 (working tree before)
     - ECO trial, placement, read-back in the read multiplexer
     - -1.321 (estimate)
     -
     -
     -
     -
     - 606 gates and 1,690 repair cells added
     - `The tower mask ECO <e02_eco.rst>`_
   * - e01
     - 955cc02 (working tree before)
     - ECO, whole sign-off run, SIGNOFF FAIL (49 registers differ)
     - 
     -
     -
     - 
     - 0 (KLayout: none)
     - 965 cells added
     - `The tower mask ECO <e02_eco.rst>`_
   * - e02
     - 955cc02
     - ECO, whole sign-off run, goals missed and listed
     - +0.141 (ss)
     - 0
     - +0.086 (ff)
     - 0
     - 0 (KLayout: none)
     - 39,767, 674,202 (sign-off); 1,236 added
     - `The tower mask ECO <e02_eco.rst>`_
   * - s17
     - 5781c93
     - release run, ``make signoff`` from a clean checkout; 1.3 SIGNOFF PASS, ECO SIGNOFF OPEN (goals)
     - +0.141 (ss, ECO)
     - 0
     - +0.086 (ff, ECO)
     - 0
     - 0 (KLayout: none)
     - 39,767, 674,202 (sign-off, ECO)
     - `Release run of 1.4 from a clean checkout <s17_release.rst>`_
   * - s18
     - e194b13
     - whole sign-off run of 1.3's configuration again, SIGNOFF PASS (29)
     - +0.279 (ss)
     - 0
     - +0.081 (ff)
     - 0
     - 0 (KLayout: none)
     - figures as s14
     - `The size of the tower mask ECO <e03_eco.rst>`_
   * - e03
     - 8ab50bf (working tree before, branch eco-held-route)
     - ECO with patches at the noise cuts and held routing, quick sign-off, not released
     - -1.471 (ss)
     - -28.41
     - +0.083
     -
     - not checked
     - 498 added, 753 nets routed again
     - `The size of the tower mask ECO <e03_eco.rst>`_
   * - e04
     - 8ab50bf (working tree before, branch eco-held-route)
     - as e03, mask registers placed with their decode; quick sign-off, not released
     - -0.464 (ss)
     - -1.70
     - +0.081
     -
     - not checked
     - 526 added, 805 nets; 115 slew pins over
     - `The size of the tower mask ECO <e03_eco.rst>`_
   * - e05
     - 8ab50bf (working tree before, branch eco-held-route)
     - as e04, scan enable buffers back; quick sign-off, not released
     - -0.685 (ss)
     - -0.72
     - +0.081
     -
     - 209 (sign-off routing: 201 met1 shorts, 8 spacing)
     - 582 added, 834 nets; 86 slew pins over
     - `The size of the tower mask ECO <e03_eco.rst>`_
   * - e06
     - 8ab50bf (branch eco-held-route)
     - as e05, markers on new cells release their nets; quick sign-off, not released
     - -1.386 (ss)
     - -5.73
     - +0.081
     -
     - 0 (sign-off routing)
     - 563 added, 1,079 nets; 98 slew pins over, 1 antenna net
     - `The size of the tower mask ECO <e03_eco.rst>`_
   * - e07
     - 2a0a99f (branch eco-held-route)
     - ECO, mask registers at a planned point, buf_16 repeaters, held routing; quick sign-off, not released
     - -1.277 (ss)
     - -36.11
     - +0.087
     -
     - 0 (sign-off routing)
     - 685 added, 1,287 nets; 34 slew pins over
     - `The size of the tower mask ECO <e03_eco.rst>`_
   * - e07b
     - 2a0a99f (branch eco-held-route)
     - as e07 with a last limits round, held routing; quick sign-off, not released
     - -1.807 (ss)
     - -108.0
     - +0.088
     -
     - 0 (sign-off routing)
     - 715 added, 3,496 nets; antenna fail on a released clock net
     - `The size of the tower mask ECO <e03_eco.rst>`_
   * - e08
     - 2a0a99f (branch eco-held-route)
     - as e07b, registers at the decode; quick sign-off, not released
     - -4.909 (ss)
     - -369.2
     - +0.088
     -
     - 0 (sign-off routing)
     - 755 added, 3,173 nets; 259 slew pins over
     - `The size of the tower mask ECO <e03_eco.rst>`_
   * - e09
     - 2a0a99f (branch eco-held-route)
     - e07b's front end with incremental routing; quick sign-off
     - +0.032 (ss)
     - 0
     - +0.084
     -
     - 0 (sign-off routing)
     - 400 added, 3,272 nets
     - `The size of the tower mask ECO <e03_eco.rst>`_
   * - e10
     - 2a0a99f (working tree, branch eco-held-route)
     - as e09, six registers to a scan enable buffer; layout only
     -
     -
     -
     -
     -
     - 402 added, 3,248 nets
     - `The size of the tower mask ECO <e03_eco.rst>`_
   * - e11
     - 2a0a99f (working tree, branch eco-held-route)
     - as e10, near loads joined without a buffer; quick sign-off
     - +0.173 (ss)
     - 0
     - +0.086
     -
     - 0 (sign-off routing)
     - 392 added, 3,164 nets; 7 scan enable pins over
     - `The size of the tower mask ECO <e03_eco.rst>`_
   * - e12
     - 2a0a99f (working tree, branch eco-held-route)
     - stopped: a slew margin on the command line reached the flow; flow rebuilt byte-identical (fb42476f)
     -
     -
     -
     -
     -
     -
     - `The size of the tower mask ECO <e03_eco.rst>`_
   * - e13
     - a98f947 (working tree: pending list)
     - ECO of release 1.4.1, whole sign-off run, SIGNOFF OPEN (29 passed; nets goal listed)
     - +0.141 (ss)
     - 0
     - +0.084 (ff)
     - 0
     - 0 (KLayout: none)
     - 392 added, 3,170 nets; 39,767, 672,459 (sign-off, ECO)
     - `The size of the tower mask ECO <e03_eco.rst>`_
   * - s19
     - e784825 (working tree: documents, pending list)
     - whole sign-off run of 1.3's configuration again, SIGNOFF PASS (29)
     - +0.279 (ss)
     - 0
     - +0.081 (ff)
     - 0
     - 0 (KLayout: none)
     - figures as s14
     - `The size of the tower mask ECO <e03_eco.rst>`_
   * - s20
     - 7404158 (clean clone)
     - release run of 1.4.1: make signoff, SIGNOFF PASS (1.3) and SIGNOFF OPEN (ECO, nets goal listed)
     - +0.279 (ss, 1.3); +0.141 (ss, ECO)
     - 0
     - +0.081 (ff, 1.3); +0.084 (ff, ECO)
     - 0
     - 0 (KLayout: none)
     - 39,767, 672,459 (sign-off, ECO)
     - `Release run of 1.4.1 from a clean checkout <s20_release.rst>`_
   * - t21
     - 25a2c50 (working tree: pending list, documents)
     - timed switch check with the 6.2375 ns high-phase floor on r34 and e13 rebuilt byte-identical (fb42476f, 2c66fb6a): missed, listed (6.142 ns at ss, 6.176 ns at ff)
     - as s19 and e13
     -
     -
     -
     -
     - figures as s14 and e13
     - `The narrowest fmt_clk pulse <t21_high_phase.rst>`_
   * - t22
     - 4863ed7 (branch high-phase)
     - trial, not taken: o21ai_4 switch leg gates, new layout (ea29fc65) meets the floor (6.383 ns at ss, 6.272 ns at ff); its tower mask ECO adds 474 cells (goal 398), 12 pins over slew
     - +0.253 (ss, sign-off); ECO +0.137
     -
     - +0.082 (ff); ECO +0.083
     -
     -
     -
     - `The narrowest fmt_clk pulse <t21_high_phase.rst>`_
