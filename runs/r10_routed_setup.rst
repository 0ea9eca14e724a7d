r10 to r14: setup after routing, leaf slew and npc.2
====================================================

With the update loop held inside the period (r09), setup at ss failed after
routing on other long wires, a different class in each run. The layout gate
(``make check_layout``) reads every mode and corner on the final database and
named them.

Setup after routing
-------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst setup at ss after routing (ns)
     - Worst endpoint
   * - r09
     - loop margin, ``and2_0`` padded
     - -0.669
     - ``u_train.u_mask_ram`` ``addr1[2]`` from ``u_capture.bc_bunch[5]``
   * - r10
     - setup repaired with 0.4 ns in hand (was 0.05)
     - -0.255
     - ``u_config.hs_rdata[8]`` from ``g_lane[5].u_lane.pedestal_last``
   * - r11
     - the bus read register's paths held 0.6 ns inside the period
     - -0.446
     - ``g_lane[2]`` ``product[1][17]`` from ``u_config.coef[7]``
   * - r12
     - setup and hold repaired at global route as well
     - -0.050
     - ``u_config.hs_rdata[9]`` from ``g_lane[5].u_lane.pedestal_last``
   * - r13
     - bus read register in a region at the middle of the lanes
     - stopped at global route (GRT-0116)
     - 505 nets across the channel between the lane 2 and 3 averages memories
   * - r14
     - r12, region taken out, spines at default width
     - +0.111
     - met in every mode and corner

The ``coef`` broadcast path of r11 read -0.215 ns on the global routes and
-0.446 ns extracted, while the placement estimate had given it the 0.4 ns in
hand: the broadcast and table-read wires cross the strip, and their detours
appear only once routed. Repairing setup and hold again on the global routes
(r12) closed most of that gap. The read register in the middle of the strip
(r13) drew the lanes' table words, which sit beside the memories' port 0 in
the south band, through one channel, and global routing failed there, so the
region was dropped.

Leaf slew
---------

The slew misses of s02 sat on one gated tree in lane 1, and r09 showed the
same on another (``clkbuf_1_0_0__00798__r2``, 0.612 ns at ss). The tree's
level-1 buffer stood in the north band above the pedestal memories and its
five loads back in the middle band: 2,210 um on one net through a channel. A
gate was copied per region, but its registers in one region could lie in two
bands, and the tree builder spans them as one cluster without seeing the
detour. From r10 each gate is copied per region and band. After that no clock
net broke the 0.5 ns limit, and the worst register clock pin read 137 ps at
tt (limit 150). The sign-off clock check of r14 passed every item.

The spine rule was double width and triple spacing. A spine stage's delay
comes from its driver and load, and the wire's resistance is small beside the
driver's, so the wider wire only added capacitance. At default width (r14) the
spine stages took 0.44 ns instead of 0.50 to 0.56, and the latest register at
ss came 0.12 ns earlier.

npc.2
-----

With ``and2_0`` padded by one site on each side (``PADDED_MASTERS``), the
sign-off DRC of the r14 layout (``signoff run --only`` of slack, electrical,
clocks, drc, antenna, lvs, routing and placement, in a separate work tree) had
no ``npc.2`` marker, and the update loop kept its margin. The only items that
failed there were rows of ``signoff/pending`` whose faults were gone (clock
slew, ``npc.2``) and one scan input at 0.520 ns slew at ss
(``u_formatter.packed_frame[101]/SCD``), which the eco stages repair.

Reset pins
----------

The layout gate found ``rst_n`` unconstrained at the three synchronizers'
first stages: the one-period bound from the pin had no start time, so no path
was timed. ``constraints/resets.sdc`` gives both reset pins an input delay of
0 on a clock of their domain, and the bound then applies.
