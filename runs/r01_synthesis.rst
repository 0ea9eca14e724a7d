r01: first synthesis and the choice of LANES
============================================

The first synthesis of the full RTL at ``LANES`` = 6 (slow corner, registers
kept under their RTL names, memories kept) gave 39,745 cells and 398,137 um2
of standard-cell area, besides the 13 macros. The count by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - lane, each of 6
     - 5,583 to 5,690
     - about 54,000
   * - sum and formatter
     - 2,255
     - 33,986
   * - configuration
     - 1,779
     - 16,664
   * - input capture
     - 650
     - 12,329
   * - AHB slave
     - 267
     - 3,077
   * - train position
     - 100
     - 973
   * - slot sequencer
     - 40
     - 400
   * - clocks
     - 28
     - 334
   * - port buffers and ties
     - 847
     - 5,833
   * - total
     - 39,745
     - 398,137

A lane is about 5,600 cells against the planned 12,000, because its filter,
gain and peak finder map to fewer cells than the plan assumed. The allowed
range of ``LANES`` is 4 to 6, and 6 comes nearest the planned 85,000 cells,
so ``LANES`` stays at 6 with 24 towers. No logic is added to reach a size.

The smaller cell area moves the floorplan: 56% utilization would need a strip
of about 3.4 x 0.85 mm, which cannot hold two rows of six 683 um macros. The
outline is therefore the smallest 4:1 strip that holds the macro rows
(Kingaroy-TPP design review, R13), and utilization is a listed miss
(``signoff/pending``).
