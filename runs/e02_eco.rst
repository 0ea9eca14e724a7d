e00 to e02: the tower mask ECO
==============================

The tower mask ECO (Kingaroy-TPP tower mask ECO) went through three attempts
on the rebuilt routed database of 1.3 (r34, final DEF md5 fb42476f) before
its whole sign-off run e02. The release's own whole run s16 of the same day
(``signoff run signoff/kingaroy_tpp.toml -j 8 --record``, 25 minutes) ended
``SIGNOFF PASS`` with 29 passed and its figures equal to s14, so the start
database is the signed-off one.

e00: read-back in the register read multiplexer
-----------------------------------------------

The first patch read ``TOWER_MASK`` through the register read multiplexer
into ``hs_rdata``. Synthesis of the patched copy restructures the whole cone
of each ``hs_rdata`` bit, so that matching the new gates to those of the 1.3
synthesis by structure (cell type and inputs, back to registers) found 108 of
them and added 1,310. Matching by function (random values of the leaves,
each pair proved by an SMT solver) added 606 gates, and the repair of the new
nets 1,690 more, yet placement estimates read the path from the address
register ``u_ahb.hs_addr[15]`` to ``hs_rdata[12]`` 1.32 ns short (0.75 ns
with the cones gathered at their loads):

::

    -1.321 u_ahb.hs_addr[15]$_DFFE_PP_/Q -> u_config.hs_rdata[12]$_DFFE_PP_/D
    -1.276 u_ahb.hs_addr[15]$_DFFE_PP_/Q -> u_config.hs_rdata[1]$_DFFE_PP_/D

That path had +0.242 ns in 1.3, so one more term could not be absorbed. The
read-back moved to a register of its own, ``mask_read``, ORed after
``hs_rdata`` (design review, M9); the cones that change are then the new
registers', the ET registers', ``ahb_rdata[23:0]`` and the decode error's.

e01: cones matched to the names of the 1.3 synthesis
----------------------------------------------------

With the read-back register the import added 298 gates and the repair 618
cells. The whole run e01 failed ``equiv`` and ``rtl`` on 49 registers and
``gatesim`` on every test of the final netlist (``tower 19 ET7 3, want 7``):

::

    fail registers: 49 of 8997 registers' next states differ from the
    synthesised netlist: g_lane[4].u_lane.et[12], u_config.mask_read[0], ...

The import had taken gates of the layout by their names in the 1.3
synthesis. The layout's repairs rebuilt some cones, and 299 of its gates no
longer compute what the gates of those names computed after synthesis (found
by simulating both netlists from the same leaf values). The import now
matches against the layout's own netlist; ``equiv`` and ``rtl`` pass in e02. e01 also showed 162 nets without parasitics (the
new instances had been created with unescaped brackets in their names; the
failure went once they were escaped as the database keeps such names) and
29 diodes on one net that the flow's extra sign-off diodes piled up (0.91 ns
of slew); the ECO's route now uses bridges and diodes with the flow's margin
alone.

Closing the ECO's layout
------------------------

Quick runs of the ECO configuration (``--only
frozen,parasitics,electrical,slack``) on a separate build then closed it:

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
     - Effect
   * - buffers beside the driver for new loads of old nets, repair on the
       nets that new cells drive
     - repairing every net with a new load rebuilt repeaters that the
       placement estimates read too slow
     - 819 cells against 965, but one old net with a far new load left a
       path 5.97 ns short (estimate)
   * - also buffer where three or more new loads join an old net
     - the scan enables of the new registers joined one net
     - slew at the new registers' ``SCE`` 1.56 to 1.10 ns (sign-off)
   * - last repairs on extracted wires, after routing (``eco_fix``)
     - placement estimates are blind to the detours of the incremental route
     - setup -0.134 to +0.121 ns
   * - ``extract_parasitics -for_timing``
     - without it the repair saw no wire at all
     - the repair saw the 0.14 pF of the scan enable net
   * - scan enable buffers of their own, four registers to a ``buf_4``
     - the scan enable is constant in every mode's timing, so no repair
       sees its slew
     - slew 1.09 ns to within the limit
   * - no hold repair after routing; old nets feeding new cells open to the
       repair on extracted wires
     - a delay cell put on a routed net drove a wire that the extraction had
       not seen (0.96 ns); an old net with one new load passed its limit
       (0.67 ns)
     - electrical 28 of 28

A clean rebuild (``make eco_layout``, 2 min 25 s) gave a final DEF
byte-identical to that of the quick runs, at THREADS 6 and 8.

e02: whole run of the ECO
-------------------------

``signoff run signoff/kingaroy_tpp_mask.toml -j 8 --record``, 25 minutes.

::

    FAIL  goals        5 of 7 items passed, 0 s
            fail cells_added: 1236 (at most 398)
            fail nets_rerouted: 5667 (at most 1473)
    SIGNOFF FAIL kingaroy_tpp_mask (not signed off): 29 passed; failed: goals

Every other check passed: lock, design, size, structure, bench (19 of 19),
equiv, crossings, antenna, grid, coverage, frozen (7 of 7; 317 removed cells
and 48 new sinks excepted), placement, parasitics, electrical, slack,
corners, power, routing, macros, clocks, constrained, exceptions, rtl, sdc,
ir, gatesim (24 of 24), mutants, LVS and DRC. The two goals were then listed
in ``signoff/pending``, so that the same figures end ``SIGNOFF OPEN``.
``record`` wrote 18 figures of ``kingaroy_tpp_mask`` to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - s14 (1.3, r34)
     - e02 (ECO)
   * - setup at ss, functional; tt; ff; shift at ss
     - +0.279, +2.688, +3.257, +6.773 ns
     - +0.141, +2.696, +3.262, +6.749 ns
   * - hold at ff, functional; shift
     - +0.081, +0.103 ns
     - +0.086, +0.101 ns
   * - clock-pin slew at tt
     - 139.0 ps
     - 143.2 ps
   * - power on the workload at tt
     - 233.61 mW
     - 234.13 mW
   * - cell area; wire
     - 666,300 um2; 4.59 m
     - 674,202 um2; 4.72 m
   * - cells added, removed, moved; nets routed again
     -
     - 1,236, 317, 0; 5,667
   * - coverage; mutants
     - 98.488%, 97.758%; 29 of 30, 19 of 20
     - 98.510%, 97.826%; 29 of 30, 19 of 20

The worst setup path runs from ``u_config.noise_threshold`` through the new
gates of lane 5's noise cut and mask to ``g_lane[5].u_lane.et[3]``, +0.141 ns.
The ECO's cells: 270 gates and 48 registers from the cones, 19 scan enable
buffers, 137 buffers for new loads of old nets, 328 repair cells on placed
wires and 433 on extracted wires, and one diode.

The goals on the size of the change are missed. Three attempts differ in how
the change was made: the read-back in the read multiplexer (e00: 1,310 gates
matched by structure, or 606 gates and 1,690 repair cells matched by
function, 0.75 to 1.32 ns short), cones matched to the synthesis names (e01:
965 cells, 49 registers wrong) and the final one (e02: 1,236). The 24 mask
bits must cross the block from the configuration block to the lanes' noise
cuts, which takes repeaters, and the 120 ET registers each need a new last
gate. The stages route 1,234 nets, and 1,004 again after the last repairs;
the detailed router moves about 3,800 other nets to clear its markers.

Own checks on the ECO's layout (``make eco_*``): the frozen table is that of
the layout; clock report in every mode pass with nothing pending; timing in
every mode with the update loop (``eco_timing``); EQUIVALENT with the patched
RTL in 33 s, scan shift on 16 chains (chain 5 669 flops, 621 in 1.3), reset
and rate switch pass; ``check_layout`` 8 of 8; timed rate switch at ss and
ff pass (steady 10.24 Gb/s ``fmt_clk`` at the registers high 6.143 to 6.184 ns
at ss, 1.3: 6.142 to 6.184); views and ``views_compare`` pass (at most 4.4 ps);
``eco_views_diff``: pins and arcs unchanged, LEF differs in two antenna
figures of ``ahb_wdata[7]`` (listed).

Seeds 1 to 30 of ``random_resets`` on the builds of e02 (the patched RTL
bench, the patched synthesis and the ECO's final netlist, all four starts):
270 runs, 0 failures, each seed with one stimulus digest on every build and
start (seed 1: c515f2aac33f500f).

Not run here: ``views_model_error`` on the ECO's views.
