e03 to e06: the size of the tower mask ECO
==========================================

The tower mask ECO of release 1.4 (e02) passes every check of its
configuration but its own goals on the size of the change: 1,236 cells added
against 398, and 5,667 nets routed again against 1,473. This record accounts
for those figures by cause, and gives the attempts at a smaller change. None
of the attempts yet closes timing and the electrical limits, so the layout of
the released flow stays that of e02, and the goals stay listed.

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
