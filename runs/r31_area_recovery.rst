r31: less setup repair and area recovery
=======================================

Release 1.1 ended at 741,236 um2 of standard cells (s05, taps left out), of
which setup repair was 254,323 um2 in the area account of r29. The account and
the repair logs were read stage by stage before any change, and each attempt
below was judged at the stage that it changes, on the cell area without taps
and fill and on the worst setup slack at ss.

Where the setup repair comes from
---------------------------------

- Global placement: timing-driven placement buffers and sizes on ideal clocks
  and keeps what it adds below any overflow (+91,179 um2, +20.2%). r19's account put these 15,511 cells at the placement stage.
- Placement: the setup repair on ideal clocks removes 2,687 buffers, inserts
  2,350 and resizes 10,118 cells, for no change in area.
- Repair after the tree: 14,034 buffers inserted, 46,474 cells sized up and
  15,184 down (+1.7% of the design area). Before detailed routing the repair
  sizes the cells of paths that met as well (``tools/README.rst``).
- Global route and the repair on extracted wires: 7,649 cells more.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cell area
     - Setup at ss
     - Outcome
   * - setup repair of the placement stage left out (``flow_a``)
     - 6,021 um2 less after the tree
     - the same
     - too small to keep; the repair on ideal clocks costs no area
   * - no timing repairs before the tree, ``PLACE_TIMING_REPAIR`` = 0
       (``flow_b``)
     - 42,000 um2 less at placement, 25,250 um2 more after the tree
     - the same
     - dropped: without the placement's buffering the repair after the tree
       inserted 13,290 buffers for slew and 24,380 for setup
   * - the same at density 0.6 (``flow_i``)
     - 696,287 um2 after the tree, against 664,027 with the repairs
     - -0.053 ns against +0.330 ns after the tree
     - dropped for the same reason
   * - repair after the tree on the cells of failing paths only
     - unchanged
     - -6.18 ns, 1,264 ends failing
     - stopped: the repair made no move
   * - ``SETUP_MARGIN`` 0.2 and 0.1 ns instead of 0.4 (``C1``, ``C2``)
     - 705,091 and 715,824 um2 final
     - +0.296 and +0.337 ns (flow extraction)
     - kept at 0.4: the routed repairs then add more than the margin saves,
       and 0.4 ns is the mean and 2.5 sigma of the estimate error (r29
       estimates)
   * - each lane's logic held in the column of its memories by a placement
       region (``flow_e``)
     - global placement +156,071 um2 (+55.8%)
     - not reached
     - dropped: the region holds only the 1,100 named cells of each lane,
       the synthesized gates of the lanes are pushed outside the six
       columns, and legalization failed 241,557 sites short
   * - placement density 0.6 instead of 0.4 (``flow_d``)
     - 658,959 against 675,652 um2 after the tree; 680,073 against 704,137
       at the global route
     - +0.178 against -0.228 ns after the tree, +0.272 against +0.066 ns at
       the global route
     - kept: the core is 18% full, and at 0.4 each unit's logic spreads
       over the bands; signal wire fell from 6.33 to 5.77 m
   * - placement density 0.7 (``flow_h``)
     - 655,421 um2 after the tree
     - +0.079 ns, against +0.178 ns at 0.6 with the same margin
     - not taken: 3,538 um2 less than at 0.6 for 0.1 ns of slack
   * - ``HOLD_MARGIN`` 0.05 ns after the tree (``F4``)
     - 669,573 against 666,871 um2 final
     - the same
     - kept at 0.1 ns: the later stages add the hold buffers instead (2,402
       against 2,334)
   * - recovery on the routed database, ``repair_timing -recover_power``
       (r29 database, margin 0.1 ns)
     - 741,236 to 715,410 um2 (10,704 cells resized, 8,415 down)
     - +0.274 to +0.207 ns (flow extraction)
     - kept as the ``recover`` stage

Result
------

The layout of r32 (``runs/r32_layout.rst``) takes the density of 0.6, keeps
the timing repairs before the tree and the margin of 0.4 ns, and adds the
recovery stage after detailed routing. Cell area by stage, taps and fill left
out:

.. list-table::
   :header-rows: 1

   * - Stage
     - r29 (um2)
     - r32 (um2)
   * - repair after the tree
     - 693,653
     - 672,573
   * - global route
     - 736,423
     - 682,635
   * - detailed route
     - 739,745
     - 685,524
   * - recovery (``recover``)
     - not in the flow
     - 661,652
   * - final
     - 741,236
     - 662,797

The recovery sized 9,546 cells (taking 23,872 um2 back) at a margin of
0.16 ns, the fourth that it was asked for; its new routes left setup at
-0.037 ns on the flow's extraction, and the routed repairs in ``func10g``
brought it back to +0.154 ns (+0.103 ns at sign-off, s08). The 15% target is
missed: the setup repair of the long nets between the bands and the west end
still takes about 200,000 um2, and no attempt above moved it by more than
4%. It is listed in ``signoff/pending`` under the target check.
