r29: area and power accounts of release 1.1
============================================

The area account of r19 was renewed on the stage databases of r29, the layout
of release 1.1 (built from commit 710c7d3 and signed off as s05), and a power
account now divides the power of s05's workload (``func10g`` at tt) by the
same roles. ``scripts/power_account.py`` also predicts the memory power with
each memory port clocked through its own clock gate only in the cycles that
select it.

Roles
-----

The role of a cell still comes from its master and the name the flow gave it.
The 1.1 clock distribution has roles of its own: trunks and spines (with the
lead inverters and the ``hclk`` root buffer), taps and gate taps, and the two
enable delay cells. The nine cells of the clock switch (``u_clocks.u_*_tmux``
and ``u_clocks.u_fmt_*``) are told apart by the design's names. Antenna
buffers (``antbuf``, ``antload``) and the 16 scan-out gates of the chain
stitching, which r19 counted as logic, have roles of their own. A cell named
``clock_*`` that matches none of the patterns stops the script, so that a new
kind of clock cell cannot pass as logic. Run on r19's databases, the new
roles give the same stage totals as the r19 record.

With ``AREA_ROLES`` set, the role script also writes the master and role of
every instance. The power account joins that table, taken from r29's final
database, with the sign-off's per-instance power.

Area by stage
-------------

Fill cells and the 13 memories are left out. The Makefile's list of stages
leaves out ``pdn``, ``global_place``, ``stitch``, ``fill`` and ``final``, so
those were counted apart. In 1.1 ``eco_shift`` comes before ``eco``, and r19
ran them the other way round.

.. list-table::
   :header-rows: 1

   * - Stage
     - r19 cells
     - r19 area (um2)
     - r29 cells
     - r29 area (um2)
     - What r29 added
   * - synthesis (read at the floorplan)
     - 39,886
     - 403,855
     - 39,886
     - 403,855
     -
   * - taps
     - 69,070
     - 440,370
     - 69,070
     - 440,370
     - taps 29,184
   * - scan swap
     - 69,070
     - 496,018
     - 69,070
     - 496,018
     - 8,895 flops to ``sdfxtp``
   * - global placement
     - not counted
     -
     - 83,942
     - 579,262
     - setup repair on ideal clocks 15,511, logic remapped -639
   * - chain stitching
     - not counted
     -
     - 83,942
     - 579,302
     - scan-out gates 16
   * - placement
     - 85,256
     - 591,429
     - 85,256
     - 591,429
     - port buffers 506, setup repair 563, limits 409, ties 55
   * - clock trees
     - 86,607
     - 619,303
     - 86,379
     - 615,773
     - tree buffers 783, pads 154, trunks and spines 56, taps 72, gate copies
       56, enable delays 2
   * - repair after the tree
     - 98,871
     - 732,390
     - 99,465
     - 730,168
     - setup 15,670, limits 1,915, hold 787, logic remapped -5,286
   * - repair in ``shift``
     - 99,453
     - 736,187
     - 99,826
     - 732,849
     - limits 299, hold 62
   * - global route
     - 102,323
     - 757,568
     - 107,015
     - 772,938
     - setup 7,649, hold 954, limits 152, logic remapped -1,566
   * - detailed route
     - 102,521
     - 758,219
     - 107,847
     - 776,260
     - hold 629, diodes 116, limits 64, antenna buffers 23
   * - ``clock_trim``
     - 102,493
     - 757,726
     - 107,847
     - 776,260
     - none
   * - ``eco_shift``
     - 103,667
     - 762,629
     - 108,134
     - 777,746
     - hold 272, limits 14, antenna buffer 1
   * - ``eco``
     - 103,419
     - 761,609
     - 108,134
     - 777,746
     - none
   * - ``eco_limits``
     - not in the flow
     -
     - 108,135
     - 777,751
     - limits 1
   * - fill and final
     - not counted
     -
     - 108,135
     - 777,751
     - fill only

Without its 29,184 taps, r29's final area is 741,236 um2, the cell area of
s05. The 1.1 layout holds 15,122 um2 more than r19. Setup repair grew by
8,594 cells and 40,668 um2, most of it on the global routes (7,649 cells
against 2,006 in r19), while the repairs remapped 19,395 um2 more of the
synthesized logic away. Hold buffers fell by 1,102 cells and 5,731 um2, and
the clock cells by 200 cells and 3,027 um2.

Area by role
------------

.. list-table:: Final databases, roles as above
   :header-rows: 1

   * - Role
     - r19 cells
     - r19 area (um2)
     - r29 cells
     - r29 area (um2)
   * - setup repair
     - 30,799
     - 213,655
     - 39,393
     - 254,323
   * - scan flops and flops
     - 8,897
     - 234,347
     - 8,897
     - 234,347
   * - synthesized logic and scan-out gates
     - 26,409
     - 207,485
     - 23,228
     - 188,077
   * - taps
     - 29,184
     - 36,515
     - 29,184
     - 36,515
   * - slew and load repair
     - 2,493
     - 18,520
     - 2,854
     - 21,149
   * - hold buffers
     - 3,806
     - 19,487
     - 2,704
     - 13,757
   * - clock tree buffers
     - 965
     - 23,314
     - 783
     - 18,502
   * - clock trunks, spines and taps
     - 78
     - 987
     - 128
     - 3,047
   * - clock pads
     - 222
     - 1,572
     - 154
     - 1,293
   * - clock gates, switch and enable delays
     - 107
     - 2,322
     - 107
     - 2,327
   * - port buffers
     - 506
     - 3,816
     - 506
     - 3,806
   * - diodes, antenna buffers and ties
     - 201
     - 608
     - 197
     - 609
   * - total
     - 103,667
     - 762,629
     - 108,135
     - 777,751

Setup repair is 33% of r29's standard-cell area (28% in r19) and holds 35%
more area than the synthesized logic left in place.

Power by role
-------------

s05's ``power/instances.tsv`` gives the internal, switching and leakage power
of each of the 321,277 instances of the final layout. Every instance has a
role, and the script stops on an instance without one. The memories' part of
that table is Liberty power alone (71.072 mW). The limits file adds a fixed
8.0 mW for each ``sky130_sram_2kbyte_1rw1r_32x512_8`` and 4.0 mW for the
``sky130_sram_1kbyte_1rw1r_8x1024_8`` (``[power.macro_mw]``), 100 mW in all,
and s05's memory figure of 171.07 mW is the sum of the two.

The internal power of each memory was split between its two clock pins from
the Liberty energy and each pin's toggle rate in the workload's activity. The
views give 13.808 pJ per transition for both clocks of the 512x32 and
9.389 pJ for the 1024x8, the same under every ``when`` condition (selected or
not, read or write), and ``core_clk`` makes 2.004e8 transitions/s on every
clock pin. A 512x32 port takes 2.767 mW and a 1024x8 port 1.881 mW, which
accounts for each memory's internal power to within 1 nW.

.. list-table:: s05, ``func10g`` at tt
   :header-rows: 1

   * - Row
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - memories, fixed allowance of the limits
     - 13
     -
     -
     - 100.000
   * - memories, port 0 clocks (``clk0``)
     - 13
     - 35.087
     - 0
     - 35.087
   * - memories, port 1 clocks (``clk1``)
     - 13
     - 35.087
     - 0
     - 35.087
   * - memories, output switching and leakage (0.222 mW)
     - 13
     - 0.000
     - 0.676
     - 0.898
   * - setup repair
     - 39,393
     - 8.840
     - 29.613
     - 38.453
   * - registers
     - 8,897
     - 31.579
     - 2.915
     - 34.493
   * - clock tree buffers
     - 783
     - 9.056
     - 10.552
     - 19.608
   * - synthesized logic and scan-out gates
     - 23,228
     - 6.979
     - 9.168
     - 16.148
   * - slew and load repair
     - 2,854
     - 1.040
     - 2.506
     - 3.546
   * - clock trunks and spines
     - 56
     - 0.325
     - 2.612
     - 2.937
   * - clock taps
     - 72
     - 0.612
     - 1.646
     - 2.258
   * - clock pads
     - 154
     - 0.550
     - 0.404
     - 0.954
   * - clock gates
     - 96
     - 0.609
     - 0.282
     - 0.891
   * - hold buffers
     - 2,704
     - 0.305
     - 0.130
     - 0.435
   * - port buffers
     - 506
     - 0.111
     - 0.150
     - 0.261
   * - clock switch and enable delays
     - 11
     - 0.044
     - 0.022
     - 0.066
   * - antenna buffers, diodes, ties, taps, fill
     - 242,510
     - 0.005
     - 0.000
     - 0.005
   * - total
     - 321,277
     -
     -
     - 291.126

The memory clocks take 70.17 mW, 99% of the memories' Liberty power. The
setup repair cells draw 38.5 mW, mostly switching on the nets they buffer,
more than twice the 16.1 mW of the synthesized logic.

.. list-table:: Against s05's figures
   :header-rows: 1

   * - Figure
     - Account (mW)
     - s05 (mW)
     - Difference (mW)
   * - ``power_mw``
     - 291.126
     - 291.126
     - 0.000
   * - ``macro_power_mw``
     - 171.072
     - 171.072
     - 0.000
   * - ``clock_power_mw`` (clock roles)
     - 26.714
     - 26.716
     - -0.002
   * - ``sequential_power_mw`` (registers)
     - 34.493
     - 34.493
     - 0.000
   * - ``combinational_power_mw`` (the rest)
     - 58.847
     - 58.846
     - +0.002

The script stops if the total or the memory figure differs from the report by
more than 1 uW. The sign-off counts as clock power every cell with an output
that carries a clock in ``func10g`` (1,171 cells, listed by its power step).
The clock roles hold 1,172 cells. The sign-off also counts two synthesized
inverters (``_64373_``, ``_64375_``) that feed the enable delay cells from the
``bc_clk`` and ``bc2x_clk`` legs (1.8 uW), which the account leaves in logic
because their names are synthesis names. The account also counts the
``bc_clk`` leg's ``u_fmt_bc_and`` and the two hold gates of the switch, which
carry no clock in ``func10g``.

Memory ports clocked when selected
----------------------------------

With a clock gate in front of each port, enabled by the port's select, a port
would see clock edges only in the cycles with ``csb`` low. Its Liberty
internal power then scales with the fraction of cycles selected, since the
energy per transition does not depend on ``csb`` or ``web``. The fraction was
taken as one minus the duty of the port's ``csb`` in s05's activity. The
slot table gives the cycles each port is selected by design, per frame of five
core cycles, when the slot sequencer is locked. Every lane gave the same duty
to within 0.0001.

.. list-table:: s05 workload, per memory
   :header-rows: 1

   * - Port
     - Slots selected by design
     - Selected in s05
     - Now (mW)
     - Gated (mW)
     - Memories
     - Gated in all (mW)
   * - averages port 0
     - 4 while updates run, and slot 1 on an AHB access or refresh read
     - 0.2912
     - 2.767
     - 0.806
     - 6
     - 4.836
   * - averages port 1
     - 4 while updates run, less a read that meets the write of its word
     - 0.2884
     - 2.767
     - 0.798
     - 6
     - 4.788
   * - pedestals port 0
     - slot 4 on an AHB write or refresh write
     - 0.0014
     - 2.767
     - 0.004
     - 6
     - 0.024
   * - pedestals port 1
     - 4, and slot 4 on an AHB read
     - 0.7946
     - 2.767
     - 2.199
     - 6
     - 13.194
   * - mask port 0
     - slot 4 on an AHB access
     - 0.0011
     - 1.881
     - 0.002
     - 1
     - 0.002
   * - mask port 1
     - 2 (slots 1 and 3)
     - 0.3974
     - 1.881
     - 0.748
     - 1
     - 0.748

.. list-table:: Memory power on s05's workload
   :header-rows: 1

   * - Part
     - Now (mW)
     - Ports gated (mW)
     - Design bound (mW)
   * - port clocks
     - 70.173
     - 23.587
     - 50.937
   * - output switching and leakage, unchanged
     - 0.898
     - 0.898
     - 0.898
   * - fixed allowance of the limits
     - 100.000
     - 100.000
     - 100.000
   * - ``macro_power_mw``
     - 171.072
     - 124.486
     - 151.835

The prediction takes 46.6 mW off the memories, and ``power_mw`` would fall
from 291.1 to about 244.5 mW, plus the 26 new gates. At the mean internal
power of the layout's 96 clock gates (6.3 uW) they would add 0.17 mW of clock
power. The design bound has every port selected in every slot it can take,
with an AHB access or refresh in every frame.

The workload's duties follow the slot table. The sequencer is locked for
99.35% of the run, and pedestals port 1 and mask port 1 are selected in 4/5
and 2/5 of that (0.7948 and 0.3974). The averages ports are selected only
while ``CONTROL.update_enable`` is set, which is 36.8% of the run, so 4/5 of
it would be 0.295. The measured 0.288 on port 1 is slightly less, because an
update read also needs a valid crossing. No read met the write of its word
(the update read and the macro read have the same duty), and port 0 adds the
AHB and refresh reads to port 1's figure. Pedestals port 1 gains least from a
gate, because the pedestal read runs in every active slot whether or not
updates are enabled.

Commands
--------

The ``area_account`` target rebuilds any stage database whose stamp no longer
matches the sources, and the RTL has changed since r29, so the target's recipe
was run on each kept database instead, with ``FLOW=build/flow_r29``. The role
table is the role script's output on r29's final database with ``AREA_ROLES``
set, and the power account was run as follows (``S`` is s05's output folder)::

    python3 scripts/power_account.py --roles roles_final.tsv \
      --instances $S/power/instances.tsv --activity $S/activity/activity.tcl \
      --report $S/report.json --limits signoff/kingaroy_tpp.limits.toml \
      --liberty build/flow_r29/sram/*_TT_1p8V_25C.lib --predict

It stops with a message and exit status 1 on each broken input that was
tried. The copies of ``instances.tsv`` were cut at 10,000,000 bytes, cut after
200,000 lines, and given a letter in place of a number on line 5,000, and one
run had ``rebuffer8`` taken out of the role table:

::

    power_account: build/accounts/bad/truncated.tsv:179608: unparsed line 'FILLER_436_739\tsk'
    power_account: 121278 instances of the role table have no power, first FILLER_450_8477
    power_account: build/accounts/bad/corrupted.tsv:5000: unparsed line 'FILLER_11_289\tsky130_fd_sc_hd__fill_8\tx\t0.0\t0.0\t0.0'
    power_account: 1 instances have no role, first rebuffer8
    power_account: cannot read build/accounts/bad/none.tsv: No such file or directory

The role script stopped on r19's databases at ``clock_core_spine0``, a spine
name without a band, until the spine pattern took it.

Not checked
-----------

The prediction was not checked by a power analysis of a layout with the
gates. It leaves out the change to the ``core_clk`` trees, where 26 gate
clock pins replace the 26 memory clock pins. It takes the duty of ``csb`` in
the RTL simulation as the fraction of cycles selected. The Liberty views used
are the flow's copies of the kit's, and the sign-off's own copies differ from
them only in the timing type of the read-data arcs. The design column was read
from the RTL and the slot table, not simulated.
