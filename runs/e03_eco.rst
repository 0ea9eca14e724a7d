e03 to e13: the size of the tower mask ECO
==========================================

The tower mask ECO of release 1.4 (e02) passes every check of its
configuration but its own goals on the size of the change: 1,236 cells added
against 398, and 5,667 nets routed again against 1,473. This record accounts
for those figures by cause, gives the attempts at a smaller change, and ends
with the layout of release 1.4.1 (e13): 392 cells added, the cells goal met,
and 3,170 nets routed again, the nets goal still missed and listed.

The release's own configuration was run whole again the same day
(``signoff run signoff/kingaroy_tpp.toml -j 8 --record``, s18, 27 minutes):
``SIGNOFF PASS``, 29 passed, its figures equal to s14 and s16.

Where e02's cells and nets come from
------------------------------------

``make eco_account ECO=...`` on the e02 build:

::

    cells_added 1236
    cells_removed 317
    stage import: 314 cells (48 sdfxtp_1, nor2_1 103, nor2_2 19, o21ai_0 27, ...)
    stage scan: 19 cells: buf_4 19
    stage repair: 469 cells: buf_4 129, buf_2 77, clkbuf_1 181, buf_6 35, ...
    stage fix: 433 cells: buf_4 159, buf_6 133, buf_1 45, buf_2 39, ...
    stage later (router and repairs after routing): 1 cells: antload* 1
    nets_changed 4116 (of 73677 nets of the start), new nets 1235
      listed for routing by an ECO stage: 382
      pins changed, not listed: 4
      neighbours moved by the router: 3730
      neighbours with wiring   0-25 um from an added cell: 3480
      neighbours with wiring  25-50 um from an added cell: 239
      neighbours with wiring  50-75 um from an added cell: 11

.. list-table::
   :header-rows: 1

   * - Cells of e02
     - Count
     - Cause
   * - registers (``tower_mask``, ``mask_read``)
     - 48
     - the change
   * - function gates of the imported cones
     - 266
     - each of the 120 ET registers got a new last gate (nor2), since the
       whole cone of every changed register came from the patched synthesis
   * - scan enable buffers
     - 19
     - four new registers to a ``buf_4``
   * - buffers for new loads of old nets, and repair on placement estimates
     - 137 and 332
     - new loads far from their drivers; the new registers lay across 700 um
       (global placement pulled them towards the lanes)
   * - repair on extracted wires
     - 433
     - blanket margins of 0.15 ns of setup and 40% of slew
   * - antenna load cell
     - 1
     - the router's antenna repair

Of the 5,667 nets (changed 4,116, new 1,235, removed with the 317 cells 316),
3,730 are neighbours whose wires the router moved, nearly all of them within
25 um of a new cell. Two causes were seen in the router's log: the
incremental global route reported an overflow of 600 for the 1,234 listed nets
and rerouted nets around the congestion, and the detailed router cleared its
3,868 first markers by moving wires of other nets. One of them was the port
net ``ahb_wdata[7]``, which changed the LEF.

Each tower's noise cut is one net of the layout today, the output of the
comparator's last gate, and it reaches exactly the 10 ET registers of its
tower (proved while building the patches below):

.. list-table::
   :header-rows: 1

   * - Lane
     - Tower 0 (driver)
     - Tower 1 (driver)
   * - 0
     - ``_27816_`` (``_59095_``, maj3_1)
     - ``_27846_`` (``_59125_``, o2bb2a_1)
   * - 1
     - ``_27893_`` (``_59172_``)
     - ``_27935_`` (``_59214_``)
   * - 2
     - ``_27971_`` (``_59250_``)
     - ``_28012_`` (``_59291_``)
   * - 3
     - ``_28051_`` (``_59330_``, maj3_4)
     - ``_28091_`` (``_59370_``, maj3_4)
   * - 4
     - ``_28132_`` (``_59411_``)
     - ``_28176_`` (``_59455_``)
   * - 5
     - ``_28220_`` (``_59499_``)
     - ``_28261_`` (``_59540_``)

The views' model error on the ECO
---------------------------------

``make views_model_error VIEWS=build/eco/views VIEWS_SOURCE=build/eco/eco_final``
on e02's hand-off views (1 minute): model minus flat timing of the same layout
from -0.25 to 0.83 ps on input arcs and from -6.88 to 7.89 ps on output arcs
over all modes and corners, the same extremes as on 1.3's views (within the
8 ps of the views' comparison); ``ahb_rdata[0]`` latest at ss, for one, is
6.039 ns flat and 6.043 ns in the model.

Estimate against sign-off on e02's nets
---------------------------------------

``make eco_margins ECO=...`` compares the last repair's extraction
(``extract_parasitics -for_timing``, slow rules) with sign-off's SPEF of the
same layout (s17) on the 1,504 nets that an ECO cell drives or feeds:

::

    nets 1504 load_pins 2840 endpoints 756
    slew_ratio_worst 1.140 (slews over 0.2 ns): eco_mask_40/A extracted 0.237 sign-off 0.270 ns
    setup_slack_overestimate_worst 0.028 ns: u_config.tower_mask[10]$_SDFFE_PP0P_/SCD extracted 8.120 sign-off 8.092 ns

So margins of 0.03 ns of setup and 15% of slew cover the extraction on these
nets, against the 0.15 ns and 40% that e02 copied from the release.

Attempts at a smaller change
----------------------------

The flow of these attempts is not the released one: its scripts stand on the
branch ``eco-held-route`` (commit 8ab50bf), apart from the released stages. Each is a full rebuild of
the ECO's stages and a quick sign-off of its layout
(``--only frozen,slack,electrical`` and more), not a whole run; the figures of
cells added and nets routed again are those of the frozen check.

Patch at the point of change. The import searches the new cones for a gate
whose input equals a net of the layout and which, put in that net's place,
gives every register that the net reaches its new function (random
simulation, then one SMT proof over all the registers reached). Each tower's
noise cut is split: its driver gets a net of its own into the new gate
(``a221o`` of the cut and the pair's two mask bits, one inverter of the pair
stage per lane), and the new gate drives the old net with its wire and loads.
``ahb_rdata[23:0]`` take an OR of the read data's net with ``mask_read``
in front of the one load that reaches only them (16 moved loads, 8 splits).
Only ``access_error`` keeps its whole new cone, since no single net gives its
new function. Cells of the import: 155 (48 registers, 107 gates) against 318.

Placement and repeaters. New cells start at the weighted median of their
neighbours (one far pin no longer pulls a register out of its unit), take
sites where every pin keeps a met1 contact clear of the held wires, and keep
apart from each other. The long mask wires get a ``buf_8`` every 600 um: on
placement estimates at ss a ``buf_4`` reaches 0.51 ns of slew at 470 um and a
``buf_8`` 0.33 ns at 500 um, against the flow's 0.4 ns.

Routing that keeps the layout. The listed nets are routed in a session read
from the DEF in which every other net's wires are fixed special wiring, and
their routes are spliced into the input's DEF. Where the router's markers
stay, the held nets within 0.5 um of them are released and routed too (no
clock trunk and no net with antenna diodes).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells added
     - Nets routed again
     - Result of the quick sign-off
   * - e02 (release 1.4)
     - 1,236
     - 5,667
     - passes all but the goals
   * - e03: patches, held routing
     - 498
     - 753
     - setup -1.47 ns (write and read decode into ``mask_read``, placed across
       the block from its registers), 85 slew pins over at ss
   * - e04: mask registers placed with their decode
     - 526
     - 805
     - setup -0.46 ns, 115 slew pins over (scan enables joined straight to
       nets of the layout: 0.79 ns on their old loads; a diode moved 650 um)
   * - e05: scan enable buffers back, diodes on clear sites
     - 582
     - 834
     - setup -0.68 ns, 86 slew pins over, 201 met1 shorts between held wires
       and the new registers' own met1 (the router's markers on them had been
       taken for the held layout's)
   * - e06: those markers release their nets, clock leaves too
     - 563
     - 1,079
     - frozen and routing pass, no start cell moved and no neighbour moved
       outside the released 397 nets; setup -1.39 ns
       (``u_ahb.hs_addr[7]`` to ``u_config.tower_mask[3]``), 98 slew pins
       over at ss, one antenna net (met4, ``eco_mask_repeat_3_3_1_net``)

What e06 leaves open: the write and read decode reach the new registers over
wires that the routing detours around held wiring, after the last repair has
seen them; a route after the last repair leaves slews that no repair sees; and
the repairs on extracted wires still add 165 cells. The nets goal is met in
e06 (1,079 against 1,473); the cells goal is not (563 against 398).

Attempts e07 to e12
-------------------

Where e06's cells went. Of its 563 cells, 110 were repeaters, 38 of them on
the read-back alone: the 24 mask registers sat at x = 1,380 to 1,850 um, the
loads of the lanes having pulled them east, while the ORs of the read data lie
at 760 to 1,220 um, and the write data came from the AHB end at x = 30 um on
new wires, since the copies of ``hs_wdata`` that run along the band were not
found (their repeater chains pass through ``bufinv`` cells, which the search
for copies did not follow). Each run had a repeater beside its driver, even
beside a register. A sign-off timing of e06 with its own SPEF gives the reach
of each driver at ss: an ``sdfxtp_4`` reaches 0.37 to 0.40 ns of slew at 300 um
of wire, a ``buf_8`` about 0.7 ps per um and a ``buf_16`` about 0.4 ps per um
(0.28 ns at 680 um, against 0.42 ns for a ``buf_8``).

Fixes, from e07 on (commit 2a0a99f of the development branch, then the
released flow):

- the mask registers start together at (1,300, 620) um, a stretch of the band
  between the read multiplexer and lane 1 where 47% of the sites are taken in
  120 um windows, against 63% at the read multiplexer, and take their sites
  before the gates of their cones, which then start from where the registers
  are; the read-back registers follow their ORs;
- the search for copies of a net passes ``bufinv`` (inverting) and
  ``bufbuf`` and delay cells, so the write data joins the copy of
  ``hs_wdata`` nearest each register;
- a new driver takes the first 300 um of its long wire itself; ``buf_16``
  repeaters follow every 800 um; new loads farther than 300 um from an old
  driver start with a repeater beside it;
- a last round after the last route mends the slew and capacitance limits
  alone, and its changes are routed in turn.

The held routing did not survive these layouts. With the same placement, e07
routed every other net held: the repeater nets ran at a median 1.50 times
their half-perimeter and up to 4.9 times, the band between the macro rows
being the only way along the block for horizontal wires, and the repairs
after routing added 295 cells. e09 routed the same front end with the
router's incremental route, as release 1.4 did, and closed every quick check.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells added
     - Nets routed again
     - Result of the quick sign-off
   * - e07: registers at the planned point, held routing
     - 685
     - 1,287
     - setup -1.28 ns (``hs_addr[6]`` to ``mask_read[9]``, the decode
       crossing the block on detoured wires), 34 slew pins over at ss
   * - e07 with the last limits round, held routing
     - 715
     - 3,496
     - the held route of that round left 1,038 markers and released 3,110
       nets, a clock net among them (antenna fail); setup -1.81 ns
   * - e08: registers at the decode (1,650, 600), held routing
     - 755
     - 3,173
     - setup -4.91 ns, 259 slew pins over
   * - e09: e07's front end, incremental routing
     - 400
     - 3,272
     - frozen, routing, antenna, slack and electrical pass; setup +0.032 ns
   * - e10: six new registers to a scan enable buffer
     - 402
     - 3,248
     - not signed off (the repairs after routing took the two cells back)
   * - e11: and loads within 100 um joined to nets of the layout without a
       buffer
     - 392
     - 3,164
     - 7 scan enable pins of ``mask_read`` at 0.556 ns of slew at ss (six on a
       ``buf_4``); all else passes
   * - e12: slew margin 5% on placement estimates
     - 
     - 
     - stopped: the margin, given on the command line, reached the flow's own
       stages; the flow was rebuilt from ``cts_repair`` with its settings, and
       its final DEF came back byte-identical (md5 fb42476f)
   * - e13: six to a ``buf_8``
     - 392
     - 3,170
     - all five quick checks pass; setup +0.141 ns, hold +0.084 ns

The 2,629 neighbours that the router moves in e13 lie mostly beside new cells
(2,155 within 25 um): the detailed router moves their wires to reach the new
pins in the full band. Holding them (e03 to e08) cost detours that no repair
closed, so the nets goal stays missed and listed with its cause.

The layout of release 1.4.1 (e13)
---------------------------------

``make eco_layout`` on the released flow (commit a98f947, THREADS 6, 4 min
22 s; a second clean build gave the same final DEF, md5 2c66fb6a), then
``signoff run signoff/kingaroy_tpp_mask.toml -j 8 --record`` (34 minutes):

::

    PASS  frozen       7 of 7 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        72 of 72 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        6 of 7 items passed
            fail nets_rerouted: 3170 (at most 1473) [open: ...]
    SIGNOFF OPEN kingaroy_tpp_mask (not signed off): 29 passed; open: goals

``make eco_account``:

::

    cells_added 392
    cells_removed 6
    stage import: 155 cells (48 sdfxtp_4, a22o_1 20, or2_1 18, a32o_1 16, a221o_2 11, ...)
    stage scan: 18 cells: buf_8 18
    stage repeat: 94 cells: buf_16 94
    stage repair: 104 cells: buf_4 75, buf_6 10, buf_2 5, buf_1 4, ...
    stage fix: 20 cells: buf_4 8, buf_2 4, buf_6 4, buf_1 4
    stage fix_shift: 0 cells
    stage fix_limits: 1 cells: buf_4 1
    nets_changed 2772 (of 73677 nets of the start), new nets 392
      listed for routing by an ECO stage: 142
      pins changed, not listed: 1
      neighbours moved by the router: 2629
      neighbours with wiring   0-25 um from an added cell: 2155

.. list-table::
   :header-rows: 1

   * - Figure
     - e02 (1.4)
     - e13 (1.4.1)
   * - cells added (goal 398)
     - 1,236
     - 392
   * - nets routed again (goal 1,473)
     - 5,667
     - 3,170
   * - neighbours moved by the router
     - 3,730
     - 2,629
   * - cells removed
     - 317
     - 6
   * - setup at ss, functional; update loop (``make eco_timing``)
     - +0.141; +0.090 to +0.226 ns
     - +0.141; +0.072 to +0.214 ns
   * - hold at ff, functional; shift
     - +0.086, +0.101 ns
     - +0.084, +0.100 ns
   * - clock-pin slew at tt
     - 143.2 ps
     - 145.8 ps
   * - power at tt; cell area
     - 234.13 mW; 674,202 um2
     - 233.81 mW; 672,459 um2
   * - abstract against 1.3
     - two antenna figures of ``ahb_wdata[7]``
     - identical (no port net routed again)

Own checks on e13's layout (``make eco_*``, THREADS 4): equivalence with the
patched RTL EQUIVALENT, scan shift on 16 chains (chain 4 668 flops, 620 in
1.3, the others unchanged), reset and rate switch pass; clock reports pass in
every mode with nothing pending (insertion 4.078 and 4.279 ns, skew 0.455
and 0.533 ns, duty cycle 0.200 ns at ss); ``check_layout`` 8 of 8; timed rate
switch at ss and ff pass; views and ``views_compare`` pass (6 models within
0.008 ns of the flat layout); ``eco_views_diff`` passes with the LEF
identical, so its pending row came off (it failed first with the row still
listed and nothing under it). ``make views_model_error
VIEWS=build/eco/views VIEWS_SOURCE=build/eco/eco_final``: model minus flat
from -0.25 to 0.83 ps on input arcs and from -6.88 to 7.88 ps on output arcs,
as on 1.3's views. ``make eco_mask_paths`` is in the ECO document (The
repeater plan).

Seeds 1 to 30 of ``random_resets`` on e13's builds (``scripts/bench_seeds.py
--test random_resets --seeds 1 30 --jobs 4``, the patched RTL bench, the
patched synthesis and the ECO's final netlist, all four starts): 270 runs, 0
failures, every seed with one stimulus digest on every build and start (seed
1: c515f2aac33f500f, as on e02).

The release's own configuration was run whole again after e13
(``signoff run signoff/kingaroy_tpp.toml -j 8 --record``, s19, 31 minutes):
``SIGNOFF PASS``, 29 passed, its figures equal to s14 and s18. ``git diff
db1af8c -- rtl constraints tb flow/scripts flow/config.mk flow/eco`` is empty.
