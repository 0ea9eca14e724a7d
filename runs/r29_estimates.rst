r29 estimates: placement and global-route parasitics against extraction
=======================================================================

The repairs after the clock tree keep ``SETUP_MARGIN`` (0.4 ns) in hand
because extracted routes were seen to read slower than the estimates on the
long wires between the bands. This record measures that gap on the layout of
r29, whose final database s05 signed off, and fits the estimates to it.

What was read
-------------

``flow/scripts/estimate_compare.tcl`` times ``func10g`` at the slow corner in
several views, each in a session of its own, and writes
``estimate_compare.rpt`` with the tables below. The reference is sign-off's
extraction of s05 (``ss_100C_1v60.spef``, the kit's max rules and the cut
resistances of the technology LEF) read onto r29's final database.

.. list-table::
   :header-rows: 1

   * - View
     - Database of r29
     - Parasitics
   * - ``signoff``
     - final
     - sign-off's extraction
   * - ``flow``
     - final
     - the flow's own extraction at the slow corner
   * - ``final_placement``
     - final
     - placement estimates of the estimate hook, on the final netlist
   * - ``placement``
     - shift_repair
     - placement estimates, as the flow had them before routing
   * - ``global_route``
     - global_route
     - global-route estimates
   * - ``*_fit``
     - as above
     - the same estimates with ``flow/estimate_fit.tcl`` sourced after the
       hook

The 200 endpoints with the least setup slack on sign-off's extraction are
taken, each with the start of its worst path. In every view the script reads
the slack of the worst path to the endpoint and the delay of the worst path
from that start, from the launching pin on, split into cells and wires. On
the final netlist it also reads every wire of those paths, the 50 longest
signal nets and every clock net: wire capacitance, the slowest load's wire
delay, the routed length by layer and the vias. A run took 34 s with 4
threads:

::

    make -s --eval 'estimates: ; ESTIMATE_DIR=build/estimates/r29 ESTIMATE_FLOW=$(FLOW) \
      ESTIMATE_SPEF=build/signoff_s05/parasitics/ss_100C_1v60.spef ESTIMATE_FIT=flow/estimate_fit.tcl \
      ESTIMATE_HOOK=$(ESTIMATE_HOOK) $(call pnr_run,$(FLOW_SCRIPTS)/estimate_compare.tcl,build/estimates/r29.log)' \
      estimates FLOW=build/flow_r29 THREADS=4

With a missing SPEF the view stops with ``parasitics ... not found`` and the
run exits non-zero.

Worst paths
-----------

Shortfall is sign-off's figure minus the view's, so a positive one is delay
that the view did not see. Excess is the view's slack minus sign-off's. The
clock columns give the mean excess of the arrival at the launching pin and of
the capture clock, and the sigma of their difference.

.. list-table::
   :header-rows: 1

   * - View
     - Data shortfall, mean / sigma / worst (ns)
     - Slack excess, mean / sigma / worst (ns)
     - Wire shortfall, mean / worst (ns)
     - Clock: launch, capture, sigma of skew (ns)
   * - ``flow``
     - -0.104 / 0.068 / +0.102
     - -0.101 / 0.063 / +0.150
     - +0.015 / +0.048
     - -0.102, -0.097, 0.040
   * - ``final_placement``
     - +0.011 / 0.155 / +0.482
     - +0.041 / 0.138 / +0.424
     - +0.129 / +0.665
     - -0.210, -0.175, 0.069
   * - ``final_placement_fit``
     - -0.004 / 0.132 / +0.353
     - +0.047 / 0.150 / +0.421
     - -0.072 / +0.172
     - -0.242, -0.186, 0.090
   * - ``placement``
     - -0.131 / 0.256 / +1.187
     - -0.130 / 0.227 / +1.213
     - +0.093 / +0.292
     - -0.221, -0.176, 0.096
   * - ``placement_fit``
     - -0.124 / 0.259 / +1.243
     - -0.118 / 0.229 / +1.340
     - -0.081 / +0.170
     - -0.122, -0.066, 0.113
   * - ``global_route``
     - +0.046 / 0.208 / +1.050
     - +0.073 / 0.186 / +1.014
     - +0.140 / +0.655
     - -0.227, -0.190, 0.068
   * - ``global_route_fit``
     - -0.044 / 0.168 / +1.074
     - -0.015 / 0.155 / +1.095
     - +0.065 / +0.284
     - +0.033, +0.070, 0.066

The wire shortfall of the table compares the worst path of each view, which
need not run through the same wires. On sign-off's own paths, wire for wire,
the placement estimates miss 0.119 ns on average (sigma 0.084) and 0.345 ns
at most, on ``u_config.hs_rdata[11]`` from ``g_lane[5].u_lane.pedestal_last``
(35 wires, 8.7 mm, half of it on met1 and met2). The fitted estimates read
the same wires 0.082 ns slow on average and miss at most 0.055 ns.

By family, on the final netlist, the estimates missed the bus read paths and
the ``coef`` broadcast and read the lane-local paths slow:

.. list-table::
   :header-rows: 1

   * - Endpoints, from
     - Paths
     - ``final_placement`` mean (worst)
     - ``final_placement_fit`` mean (worst)
   * - ``product`` from ``u_config.coef``
     - 121
     - +0.001 (+0.329)
     - +0.010 (+0.231)
   * - ``scaled`` from ``stage_pair``
     - 25
     - -0.093 (+0.018)
     - -0.003 (+0.123)
   * - ``u_config.hs_rdata`` from ``u_ahb.hs_addr``
     - 15
     - +0.142 (+0.482)
     - +0.024 (+0.353)
   * - ``u_config.hs_rdata`` from ``pedestal_last``
     - 10
     - +0.301 (+0.427)
     - +0.087 (+0.259)
   * - averages memory ``din0`` from ``filtered``
     - 10
     - -0.138 (-0.059)
     - -0.196 (-0.102)
   * - ``u_config.hs_rdata`` from ``u_config.access_kind``
     - 7
     - +0.188 (+0.369)
     - -0.039 (+0.146)

The 15 endpoints that the flow's own placement view missed most (data delay
in ns, shortfall in brackets):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off slack, data
     - ``placement``
     - ``final_placement``
     - ``final_placement_fit``
     - ``global_route_fit``
   * - ``u_config.acc_wdata[27]``
     - 0.859, 8.014
     - 6.827 (+1.187)
     - 8.159 (-0.145)
     - 8.085 (-0.071)
     - 6.940 (+1.074)
   * - ``u_config.acc_wdata[31]``
     - 0.744, 8.130
     - 6.964 (+1.165)
     - 8.276 (-0.146)
     - 8.191 (-0.061)
     - 7.079 (+1.051)
   * - ``g_lane[0]`` avg memory ``din0[24]``
     - 0.633, 8.217
     - 7.757 (+0.460)
     - 8.482 (-0.265)
     - 8.773 (-0.556)
     - 7.925 (+0.292)
   * - ``g_lane[0]`` ``g_tower[0].product[0][17]``
     - 0.384, 7.733
     - 7.465 (+0.268)
     - 7.460 (+0.273)
     - 7.642 (+0.091)
     - 7.689 (+0.045)
   * - ``u_config.hs_rdata[19]``
     - 0.581, 8.441
     - 8.177 (+0.264)
     - 8.323 (+0.119)
     - 8.302 (+0.140)
     - 8.638 (-0.197)
   * - ``u_config.hs_rdata[27]``
     - 0.386, 8.103
     - 7.871 (+0.232)
     - 7.919 (+0.184)
     - 8.149 (-0.046)
     - 7.963 (+0.140)
   * - ``g_lane[0]`` avg memory ``din0[8]``
     - 0.822, 8.134
     - 7.904 (+0.230)
     - 8.305 (-0.171)
     - 8.236 (-0.102)
     - 8.230 (-0.096)
   * - ``g_lane[3]`` ``g_tower[0].product[1][11]``
     - 0.774, 7.509
     - 7.287 (+0.222)
     - 7.589 (-0.080)
     - 7.419 (+0.090)
     - 7.638 (-0.129)
   * - ``g_lane[0]`` ``g_tower[1].product[0][16]``
     - 0.837, 7.266
     - 7.046 (+0.221)
     - 6.941 (+0.326)
     - 7.079 (+0.187)
     - 7.220 (+0.047)
   * - ``g_lane[4]`` ``g_tower[1].product[2][9]``
     - 0.772, 7.505
     - 7.288 (+0.218)
     - 7.431 (+0.075)
     - 7.421 (+0.085)
     - 7.543 (-0.038)
   * - ``u_config.hs_rdata[7]``
     - 0.798, 8.236
     - 8.020 (+0.216)
     - 8.089 (+0.147)
     - 7.919 (+0.318)
     - 8.337 (-0.101)
   * - ``g_lane[0]`` ``g_tower[0].product[1][17]``
     - 0.819, 7.283
     - 7.074 (+0.209)
     - 7.362 (-0.078)
     - 7.373 (-0.089)
     - 7.346 (-0.062)
   * - ``u_config.hs_rdata[31]``
     - 0.704, 8.333
     - 8.126 (+0.207)
     - 8.130 (+0.203)
     - 8.132 (+0.200)
     - 8.329 (+0.003)
   * - ``u_config.hs_rdata[28]``
     - 0.544, 7.946
     - 7.750 (+0.195)
     - 7.577 (+0.369)
     - 7.800 (+0.146)
     - 7.804 (+0.142)
   * - ``g_lane[0]`` ``g_tower[1].product[0][17]``
     - 0.706, 7.405
     - 7.211 (+0.194)
     - 7.077 (+0.329)
     - 7.220 (+0.186)
     - 7.354 (+0.052)

The two ``acc_wdata`` rows are no estimate error. Their final path ends in
``hold345923`` (``dlygate4sd3_1``, 1.11 ns), which a routed hold repair added
after the global route, and they kept 0.74 to 0.86 ns at sign-off. Such
netlist changes make the worst figures of the ``placement`` and
``global_route`` views, so the estimate itself is judged on the final
netlist.

Long nets
---------

The 12 longest signal nets of the final layout, routed length by layer (um),
wire capacitance (fF) and slowest wire delay (ps):

.. list-table::
   :header-rows: 1

   * - Net
     - Pins, pin box, routed
     - met1 / met2 / met3 / met4, vias
     - Capacitance: sign-off, estimate, fitted
     - Delay: sign-off, estimate, fitted
   * - ``net22412``
     - 3, 891, 1253
     - 50 / 53 / 606 / 544, 15
     - 144.8, 149.9, 248.8
     - 31.0, 82.2, 246.2
   * - ``net15655``
     - 2, 1068, 1230
     - 210 / 29 / 485 / 507, 28
     - 173.6, 146.6, 224.2
     - 83.6, 72.7, 196.3
   * - ``net19622``
     - 3, 466, 1052
     - 447 / 313 / 38 / 254, 38
     - 186.8, 181.8, 186.9
     - 130.8, 78.1, 144.4
   * - ``net15333``
     - 2, 635, 1004
     - 309 / 195 / 206 / 294, 16
     - 158.0, 154.1, 184.9
     - 95.4, 60.7, 140.6
   * - ``net23146``
     - 3, 613, 981
     - 199 / 550 / 148 / 83, 42
     - 166.7, 122.1, 146.9
     - 124.1, 40.9, 86.9
   * - ``net52016``
     - 5, 884, 980
     - 272 / 66 / 609 / 33, 61
     - 208.5, 193.6, 185.7
     - 113.4, 76.9, 151.5
   * - ``net5791``
     - 4, 680, 972
     - 290 / 452 / 97 / 133, 46
     - 185.8, 156.6, 171.8
     - 129.4, 67.6, 121.3
   * - ``net15743``
     - 2, 527, 949
     - 103 / 416 / 357 / 73, 26
     - 141.6, 133.7, 162.7
     - 83.3, 51.1, 113.8
   * - ``net25647``
     - 4, 606, 924
     - 142 / 480 / 76 / 226, 38
     - 151.5, 125.5, 146.9
     - 88.4, 45.7, 88.4
   * - ``net29890``
     - 4, 693, 913
     - 145 / 197 / 306 / 265, 28
     - 151.5, 115.0, 145.6
     - 60.0, 40.2, 89.6
   * - ``net19617``
     - 2, 617, 910
     - 272 / 387 / 194 / 58, 34
     - 180.0, 161.6, 162.4
     - 118.7, 66.4, 116.6
   * - ``net15202``
     - 2, 590, 909
     - 51 / 402 / 256 / 200, 24
     - 156.4, 160.0, 155.8
     - 94.0, 56.5, 97.9

Eleven of the 50 (``net219886`` to ``net220142`` and ``net313``) carry scan
enable or scan data, which ``func10g`` holds constant, and get no estimate.

The wires of the 200 worst paths, grouped by the share of their routed length
on met1 and met2, summed wire delay (ns):

.. list-table::
   :header-rows: 1

   * - Wires
     - Count, routed length
     - Sign-off
     - Flow's extraction
     - Estimate
     - Fitted
   * - over 100 um, mostly met1 and met2
     - 476, 188.4 mm
     - 19.235
     - 18.581
     - 10.333
     - 19.056
   * - over 100 um, mostly met3 and met4
     - 446, 134.3 mm
     - 7.621
     - 7.014
     - 7.112
     - 13.343
   * - under 100 um
     - 2113, 24.5 mm
     - 0.824
     - 0.794
     - 0.822
     - 0.940

Cause
-----

Sign-off's extraction, fitted over 1,211 routed signal nets, gives 1.64 ohm
per um on met1 and met2, 0.21 and 0.19 on met3 and met4, and 5.3 ohm for an
average via, close to the max rules (1.665 ohm per um at the minimum width of
met1 and met2, 0.232 on met3 and met4) and the cut resistances (mcon 9.3,
via 4.5, via2 and via3 3.41 ohm). Capacitance is 0.15 to 0.23 fF per um on
every layer. The signal nets of over 100 um on the worst paths carry 6.8 vias
per 100 um, which adds about 0.35 ohm per um, and half of their length lies
on met1 and met2.

The estimates follow the extraction rules through the estimate hook. Per um
of pin box they give 5.4 ohm on nets under 50 um, which matches, and fall to
1.0 ohm per um on nets over 300 um, as if a long net ran half on met2 and half
on met3 (0.95 ohm per um by the rules). Their capacitance, 0.21 to 0.25 fF per
um, is within 10% of the extraction on long nets and 30% high on short ones.

The router does not lift long nets. 36% of the signal and clock wire of r29
is on met1 and 24% on met2. The memories block met1 to met4, so every wire
between the bands passes through the channels between them, where met1 and
met2 have twice the tracks of met3 and met4 (pitch 0.34 and 0.46 um against
0.68 and 0.92, and the met4 straps every 56 um). With no adjustment set the
global router spreads its wire by free tracks and puts 36% of it on met1.
Long nets that end mostly on met1 and met2 extract at 1.76 to 1.83 ohm per um
of pin box, against 0.89 to 1.17 for those on met3 and met4, and their wire
delay is 1.86 times the estimate while capacitance matches.

The flow's global-route stage, run again on r29's shift_repair database with
met1 and met2 reduced to 0.5 and 0.3 of their capacity, moved only 16% of the
met1 demand up (met3 +17%, met4 +48%), ended with 6,699 of congestion in its
final report and read -0.171 ns at ss after its repair. Run again without
them, the stage gave r29's figures (no congestion, -0.028 ns). That route was
not taken further.

Clock nets are built on met3 and met4 above the leaves. The estimates read
the long spines at 0.35 to 0.57 ohm and 0.16 to 0.19 fF per um of pin box,
sign-off at 0.49 to 0.61 and 0.19 to 0.21, so every clock pin is estimated
about 0.2 ns early (launch -0.210, capture -0.175 ns). The skew between the
two ends of a path is estimated well (error sigma 0.069 ns).

The 0.7 ns of the ``SETUP_MARGIN`` comment is not found on r29 as wire delay.
On the same wires the estimates miss at most 0.345 ns of a path, and the worst
path's slack on the final netlist reads at most 0.424 ns over sign-off. Larger
figures come from netlist changes after the estimate, such as hold buffers on
the ``acc_wdata`` paths.

Fit
---

A single resistance for signal nets cannot tell a net on met1 from one on
met3, so it is fitted to the delay of the worst paths, which are dominated by
wires on met1 and met2. Per-layer values must be given with it. Without them
the global-route estimates read the worst paths about 1 ns fast, and the
placement estimates give the clock nets a few percent of their extracted
delay. With per-layer values the clock is estimated on the met3 and met4
values and any ``set_wire_rc -clock`` value is ignored, so met3 and met4 carry
the resistance that the clock spines extract with their vias. At the full
extracted capacitance the global-route estimates read 0.54 ns slow, so every
layer's capacitance is 0.8 of the extracted value. The values were taken from
a sweep of the signal resistance (1.3 to 2.2 ohm per um) and capacitance (0.20
to 0.25 fF per um), and of the met3 and met4 resistance (0.3 to 0.6) and
capacitance scale (0.6 to 0.9). They go into the estimate hook after the
rules:

::

    set_layer_rc -layer met1 -resistance 1.64e-3 -capacitance 0.166e-3
    set_layer_rc -layer met2 -resistance 1.64e-3 -capacitance 0.143e-3
    set_layer_rc -layer met3 -resistance 0.60e-3 -capacitance 0.180e-3
    set_layer_rc -layer met4 -resistance 0.53e-3 -capacitance 0.119e-3
    set_layer_rc -via mcon -resistance 9.3e-3
    set_layer_rc -via via -resistance 4.5e-3
    set_layer_rc -via via2 -resistance 3.41e-3
    set_layer_rc -via via3 -resistance 3.41e-3
    set_wire_rc -signal -resistance 1.8e-3 -capacitance 0.21e-3

On the final netlist the fit takes the mean data shortfall from +0.011 to
-0.004 ns, its sigma from 0.155 to 0.132 ns and the worst from +0.482 to
+0.353 ns, and the bus read paths from +0.14 to +0.30 ns short to between
-0.04 and +0.09 ns. The global-route estimates come to a mean slack excess of
-0.015 ns (was +0.073), sigma 0.155 (0.186), and their clock from 0.2 ns early
to within 0.07 ns.

The fit has costs. Long nets that the router did put on met3 and met4 are read
1.75 times slow (13.3 against 7.6 ns over the worst paths, ``net22412`` 246 ps
against 31 ps), so the repairs would buffer them more than needed. On
placement the clock stays 0.24 ns early and the skew error grows from sigma
0.069 to 0.090 ns, so the slack excess on the final netlist does not shrink:
mean +0.047, sigma 0.150, worst +0.421 ns against +0.041, 0.138 and +0.424 ns.
The clock stage would balance and pad the trees on these clock estimates,
which was not tried.

Margin
------

On the final netlist the placement estimates' slack excess over sign-off,
with or without the fit, has a mean of +0.04 to +0.05 ns, a sigma of 0.14 to
0.15 ns and a worst of +0.42 ns over 200 endpoints, so 0.4 ns covers about
the mean and 2.5 sigma. The spread comes from which long nets the router puts
on met1 and met2 and from the clock, neither of which a per-um value can
foresee.
``SETUP_MARGIN`` can stay at 0.4 ns, with the reason that the placement
estimates read the worst paths' slack up to 0.42 ns over sign-off. The same
value serves the routed repair, where the flow's own extraction is 0.10 ns
pessimistic on average and at most 0.15 ns optimistic against sign-off; a
smaller margin there was not tried.

Not checked
-----------

- No flow run used the fitted estimates. The clock stage, the repairs and the
  routes that they would give, and the area they would add, are unknown.
- The fit was made and judged on the same 200 paths, 121 of them the
  ``coef`` broadcast into the multipliers.
- Only ``func10g`` at the slow corner was read. The typical and fast corners
  keep the rules.
- The global-route views compare a netlist before the routed repairs with the
  final one, and the routed hold buffers make their worst figures.
