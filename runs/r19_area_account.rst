r19: area account
=================

``make area_account`` counts the cells of each stage's database by role, from
the cell's master and the name the flow gave it, and prints what each stage
added. Fill cells and the 13 memories are left out. On r19 (commit de0a388):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells added
     - Area added (um2)
     - Cells
     - Area (um2)
   * - synthesis (read at the floorplan)
     - 39,886
     - 403,855
     - 39,886
     - 403,855
   * - taps
     - 29,184
     - 36,515
     - 69,070
     - 440,370
   * - scan swap (8,895 flops to ``sdfxtp``)
     - 0
     - 55,648
     - 69,070
     - 496,018
   * - placement: port buffers 506, setup repair on ideal clocks 16,074,
       logic remapped -858, ties 55
     - 16,186
     - 95,410
     - 85,256
     - 591,429
   * - clock trees: gate copies 56, pads 250, spines and taps 80, tree
       buffers 965
     - 1,351
     - 27,874
     - 86,607
     - 619,303
   * - repair after the tree: setup 12,719, limits 1,509, hold 1,127, logic
       remapped -3,091
     - 12,264
     - 113,087
     - 98,871
     - 732,390
   * - repair in ``shift``: limits 509, hold 72
     - 582
     - 3,797
     - 99,453
     - 736,188
   * - global route: setup 2,006, hold 1,439, limits 185
     - 2,870
     - 21,381
     - 102,323
     - 757,568
   * - detailed route: diodes 117
     - 198
     - 651
     - 102,521
     - 758,219
   * - ``clock_trim``: pads -28
     - -28
     - -493
     - 102,493
     - 757,726
   * - ``eco``: hold 925
     - 926
     - 3,884
     - 103,419
     - 761,609
   * - ``eco_shift``: hold 243
     - 248
     - 1,020
     - 103,667
     - 762,629

In the final database, setup repair accounts for 30,799 cells and 213,655
um2, 28% of the standard-cell area, against 207,727 um2 of the synthesized
logic left in place. Hold buffers are 3,806 cells and 19,487 um2, the clock
trees, gates and pads 1,363 cells and 28,054 um2, taps 36,515 um2.

The setup repair has two sources. The placement stage repairs setup on ideal
clocks and placement estimates (16,074 cells), before any clock arrives, and
the stage after the tree repairs again with 0.4 ns in hand (12,719 more).
That margin is what keeps routed setup met in every mode (r10 to r14), and
the update loop's 0.6 ns bound adds to it on the six lanes. Hold buffers come
at each repair with a hold margin: 0.1 ns after the tree, 0.05 ns on the
global routes, 0.02 ns in the eco stages. The worst hold at ff after
``eco_shift`` is +0.036 ns in ``shift`` and +0.101 ns in the functional
modes.

No area was taken back in this pass. The candidates, in the order they are
expected to pay: the placement stage's setup repair on ideal clocks, which the
repair after the tree redoes with real clocks; downsizing on paths with slack
on the routed database (``repair_timing -recover_power``) as an eco edit; and
the hold buffers of the repair after the tree, whose 0.1 ns margin the later
stages no longer need. Each changes the layout and needs a new whole sign-off
run, so they are left for the next pass, with this table as the reference.
