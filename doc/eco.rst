Kingaroy-TPP tower mask ECO
===========================

Release 1.4.1 is release 1.3 with one functional change, the tower mask, made
as an ECO on the routed database of 1.3. The RTL, constraints and flow of 1.3
stay as they are, so that make rebuilds its layout byte for byte (run r34);
the change is a patch that make applies to a copy of the design and bench,
and a chain of scripted stages on the rebuilt database. Release 1.4 made the
same change with 1,236 cells added and 5,667 nets routed again (e02); 1.4.1
joins the mask where the function changes, plans the long wires, and adds 392
cells (e13).

Change request
--------------

A calorimeter tower can turn noisy in service, and the trigger must then
ignore it without losing its pedestal. The register ``TOWER_MASK`` at 0x0028
holds one bit for each tower (bits 23:0 at ``LANES`` = 6, reset value 0,
cleared by ``rst_n`` and kept through ``hresetn`` alone). While bit t is 1,
e(n) of tower t is 0, as if below the noise threshold, so its peak-assigned
ET, its ET7, its part of its lane's sum and its hit bit are 0. Its filter,
pedestal subtraction and running average go on, so that unmasking needs no
new pedestals. Latency, throughput and every other register are unchanged.
The rule for the edge at which a write reaches each pair of towers is given
in the specification (Gain and noise cut) and the interface (Requests that
meet).

Where the logic went
--------------------

The choice rests on the slack of the layout of r34 at ss in ``func10g``:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
   * - noise threshold registers of the configuration block to the ET
       registers of the lanes
     - +1.35 (farthest lane) to +2.57
   * - any path into the ET registers
     - +1.04 to +2.34
   * - gain registers to the lanes' gain multipliers
     - +0.21 to +0.57
   * - address register to the register read data ``hs_rdata``
     - +0.242
   * - decode to the error register
     - +3.880

The 24 mask bits sit in the configuration block at the west end, beside
``NOISE``, and each lane takes its four bits into the noise cut, where the
mask zeroes the ET register as the noise cut does. That path has the shape of
the noise threshold's, with one gate more, and a write takes effect exactly as
a ``NOISE`` write does. A bank beside each gain multiplier was ruled out (it
would join the +0.21 ns gain path, and needs write data and read-back across
the die), and so was a local copy in each lane (it would take effect one edge
late).

The read-back does not join the register read multiplexer. In a first trial
(run e00) the extra term there made the cone of ``hs_rdata``
a new one, and placement estimates read the path from the address register
1.3 ns short. The mask is read instead through a register of its own,
``mask_read``, loaded with the read data and cleared for every other access,
and ORed after ``hs_rdata`` into the reply that the AHB slave takes after its
acknowledge synchronizer, a crossing of the same kind as ``hs_rdata``'s own.
The cones that change are then those of the new registers, of the 120 ET
registers, of the 24 AHB read-data registers ``ahb_rdata[23:0]`` and of the
decode error register.

Where the patch joins the layout
--------------------------------

Each tower's noise cut is one net of the layout, the output of its
comparator's last gate, and it reaches exactly the 10 ET registers of its
tower (the run record of e03 to e13 names the 12 nets, in Where e02's
cells and nets come from). The mask joins there: the
import looks, in the cones of the patched synthesis, for a gate whose input
equals a net of the layout and which, put in that net's place, gives every
register that the net reaches its new function; random simulation proposes it
and one SMT proof over all the registers reached decides. Each of the 12
noise-cut nets is split in front of one ``a221o`` of the cut and the pair's two
mask bits (with one inverter of the pair stage in each lane), which drives the
old net with its wire and loads, so the 120 ET registers keep their gates.
``ahb_rdata[23:0]`` take an OR of the read data's net with ``mask_read`` in
front of the one load that reaches only them (16 loads moved, 8 splits). Only
``access_error`` keeps its whole new cone, since no single net of the layout
gives its new function. The import adds 155 cells (48 registers and 107
gates) where 1.4 added 318.

Procedure
---------

The patch ``eco/tower_mask.patch`` holds the RTL change, the reference model's
mask and the tests. Make copies the design, bench and ``design.json`` to
``build/eco/src``, applies the patch there and synthesizes the copy with the
design's own synthesis script. Each later step is a make stage on the routed
database of 1.3 that saves a database of its own:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - ``eco_import``
     - The patches at the change points above, the whole cone of
       ``access_error``, and the 48 new registers (``sdfxtp_4`` scan flops);
       gates whose function is that of a net of the layout's own netlist are
       taken from the layout, each proved by the solver
       (``scripts/eco_cones.py``).
   * - ``eco_place``
     - Fill is removed. The 24 mask registers start together at (1,300, 620)
       um, in the band between the read multiplexer and lane 1, where fewer
       sites are taken (47% in 120 um windows against 63% at the read
       multiplexer), and take their sites first.
       Every other new cell starts at the weighted median of its neighbours,
       its loads counting eight times its drivers; the patches start beside
       the net that they split. Each new cell takes the nearest site whose
       pins keep a met1 contact clear of the routed wires, apart from the
       other new cells. A new load of a buffered net takes the copy whose
       driver lies nearest (through buffers, or pairs of inverters and
       ``bufinv`` cells). The old cones are swept once nothing reads them.
   * - ``eco_scan``
     - Each new register joins the clock leaf of the nearest register on its
       own clock and gate (at most four new registers to a leaf), and the
       new registers go in one run into the chain of the register nearest
       their middle. Groups of six take their scan enable from a ``buf_8`` of
       their own.
   * - ``eco_repeat``
     - The long wires of the new cells get ``buf_16`` repeaters by plan (below).
   * - ``eco_repair``
     - On placement estimates, with every other cell and net kept: new loads
       more than 100 um from the driver of a net of the layout, or three and
       more of them, hang behind a ``buf_4`` beside that driver; then slew,
       capacitance, setup (0.05 ns margin) and hold repair of the new nets.
       The registers and repeaters keep their planned sizes.
   * - ``eco_route``
     - Incremental global route and detailed route of the nets whose pins
       changed, antenna bridges and diodes.
   * - ``eco_fix``, ``eco_fix_shift``
     - The same repairs without hold on the extracted wires of the routed
       ECO, in ``func10g`` and then in shift, with margins measured on e02
       against sign-off (0.03 ns of setup, 15% of slew; ``make
       eco_margins``); the nets of the layout that feed new cells are open to
       them here.
   * - ``eco_fix_route``
     - Routing of what those repairs changed.
   * - ``eco_fix_limits``, ``eco_fix_limits_route``
     - Slew and capacitance repair alone on the extracted wires of that
       route, and the route of its changes.
   * - ``eco_fill``, ``eco_final``, ``eco_gds``
     - Fill, the final database, DEF, netlist and parasitics, and the GDS, by
       the flow's own scripts.

``make eco_layout`` runs them all, in 4 min 22 s at THREADS 6; a clean rebuild
gave a final DEF byte-identical to the working one (md5 2c66fb6a).

The repeater plan
-----------------

A run is a group of new loads farther than 300 um from their driver, lying
within 300 um of each other. A new driver (a mask register is an
``sdfxtp_4``, which reaches 0.37 to 0.40 ns of slew at ss at 300 um of wire on
e06's sign-off SPEF) drives the first 300 um itself; a run of new loads on a
net of the layout starts with a repeater beside the old driver, which keeps
them off the old wire. ``buf_16`` repeaters then follow along the straight
line between the middles of the group's drivers and loads, no stretch longer
than 800 um (a ``buf_16`` reaches about 0.4 ps of slew per um of routed wire
at ss, against 0.7 for a ``buf_8``). Runs that leave one place for another go
in one group, so that a lane's four bits share their rows. e13 has 94
repeaters in 14 groups: 35 on the mask bits to lanes 2 to 5 (the noise cuts
of lanes 0 and 1 lie within the registers' own reach), 16 on the read-back
from the mask registers to the read-back registers beside the ORs, and 43 on
the write data, the decode and the pair stages.

``make eco_mask_paths`` gives, for each lane, the repeaters on the worst path
of each of its four mask bits and the worst setup slack at ss from those
registers to the lane's ET registers, with the slack of the lane's update
loop, on the ECO's own extraction:

.. list-table::
   :header-rows: 1

   * - Lane
     - Repeaters on the four mask paths
     - Mask path setup slack at ss (ns)
     - Update loop setup slack at ss (ns)
   * - 0
     - 0
     - +6.193
     - +0.211
   * - 1
     - 0
     - +4.536
     - +0.214
   * - 2
     - 5
     - +5.543
     - +0.072
   * - 3
     - 8
     - +5.153
     - +0.130
   * - 4
     - 10
     - +4.804
     - +0.140
   * - 5
     - 12
     - +3.794
     - +0.147

The mask paths keep 3.79 ns and more at ss: a mask bit passes the pair
stage and one gate into the ET register, over repeated wires. The thin
figures are those of the update loops, which the ECO does not touch but whose
neighbourhood the router changed (run e13).

Frozen table
------------

The sign-off configuration ``signoff/kingaroy_tpp_mask.toml`` includes the
locked limits, the release's modes, memories, port budgets, offsets, memory
pins and crossings, and the table ``signoff/kingaroy_tpp_mask.frozen.toml``,
which ``make eco_frozen`` writes from the reports of the import and placement
stages (``make eco_frozen_check`` fails where the committed table differs).
The start is the rebuilt 1.3 routed database (its final DEF), and ports, pin
shapes, pin order, outline, placement and clock tree are kept. The exceptions
name, one by one, the 48 new registers (new sinks of the tree) and the 6
gates and buffers of the old cones that the sweep removed (317 in 1.4); no
other cell of the start database matches them.

Targets and results
-------------------

Figures of the ECO come from its whole sign-off run e13 (run record of e03 to
e13, The layout of release 1.4.1) and the project's own checks on its layout,
those of 1.4 from e02 (run record of e00 to e02), and those of 1.3 from s14
and r34.

.. list-table::
   :header-rows: 1

   * - Target
     - 1.3 (s14, r34)
     - 1.4 (e02)
     - 1.4.1 (e13)
   * - cells moved
     - 
     - 0
     - 0 (target 0)
   * - cells added
     - 
     - 1,236
     - 392 (target 398, met)
   * - nets routed again
     - 
     - 5,667
     - 3,170 of 73,677 (target 1,473, 2%, missed and listed)
   * - cells removed
     - 
     - 317
     - 6
   * - setup at ss, ``func10g`` and ``func5g``; tt; ff
     - +0.279, +2.688, +3.257 ns
     - +0.141, +2.696, +3.262 ns
     - +0.141, +2.697, +3.261 ns
   * - update loop per lane at ss (``make timing``, ``make eco_timing``)
     - +0.245, +0.379, +0.168, +0.172, +0.153, +0.160 ns
     - +0.175, +0.226, +0.124, +0.090, +0.146, +0.153 ns
     - +0.211, +0.214, +0.072, +0.130, +0.140, +0.147 ns
   * - setup in shift at ss
     - +6.773 ns
     - +6.749 ns
     - +6.749 ns
   * - hold at ff, functional; shift
     - +0.081, +0.103 ns
     - +0.086, +0.101 ns
     - +0.084, +0.100 ns
   * - insertion, ss, functional; shift (``make eco_clocks``)
     - 4.078, 4.271 ns
     - 4.080, 4.280 ns
     - 4.078, 4.279 ns (limit 4.5)
   * - skew, ss, functional; shift
     - 0.455, 0.525 ns
     - 0.456, 0.533 ns
     - 0.455, 0.533 ns (limit 0.6)
   * - duty cycle at ss, worst of ``core_clk`` and ``fmt_clk``
     - 0.200 ns
     - 0.199 ns
     - 0.200 ns (limit 0.3)
   * - clock-pin slew at tt
     - 139.0 ps
     - 143.2 ps
     - 145.8 ps (limit 150)
   * - slew, capacitance, fanout
     - pass
     - pass
     - pass
   * - DRC, LVS, antenna, routing, IR (drop)
     - pass (0.083%)
     - pass (0.083%)
     - pass (0.083%)
   * - layout gate (``check_layout``)
     - 8 of 8
     - 8 of 8
     - 8 of 8
   * - timed rate switch at ss and ff: shortest ``fmt_clk`` high phase
       against 6.2375 ns, half the faster period (run t21)
     - 6.142, 6.176 ns, missed, listed
     - not run with this floor
     - 6.144, 6.176 ns, missed, listed
   * - timed rate switch at ss and ff: low phases, realignment
     - pass
     - pass
     - pass
   * - abstract against 1.3 (``make eco_views_diff``)
     - 
     - two antenna figures of ``ahb_wdata[7]``
     - identical
   * - power on the workload at tt
     - 233.61 mW
     - 234.13 mW (+0.52, +0.22%)
     - 233.81 mW (+0.20, +0.09%)
   * - cell area
     - 666,300 um2
     - 674,202 um2 (+7,902, +1.19%)
     - 672,459 um2 (+6,159, +0.92%)
   * - equivalence (sign-off ``equiv`` and ``rtl``; ``make eco_checks``)
     - 
     - pass; EQUIVALENT with the patched RTL
     - pass; EQUIVALENT with the patched RTL
   * - scan shift, chain lengths
     - 16 chains, chain 4 620 and chain 5 621 flops
     - chain 5 669 flops (the 48 new flops)
     - chain 4 668 flops (the 48 new flops); the others unchanged
   * - gate simulation of the bench on both netlists; reset simulation
     - 24 of 24; pass
     - 24 of 24; pass
     - 24 of 24; pass
   * - coverage, lines and branches
     - 98.488%, 97.758%
     - 98.510%, 97.826%
     - 98.510%, 97.826%
   * - mutants, default draw, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Every class closed in 1.3 stays closed. Setup at ss keeps +0.141 ns of the
+0.279 ns, as in 1.4; on the flow's own extraction (``make eco_timing``) the
thinnest paths run from the address register through the new read decode
into ``mask_read`` (+0.006 ns at ss), and the update loop of lane 2 keeps
+0.072 ns (+0.168 ns in 1.3), since the router moved wires of its
neighbourhood. The cells goal is met: the import takes 155 cells, the scan
enables 18, the planned repeaters 94, the buffers that hold new loads of
nets of the layout 46, the repairs on placement estimates 58 and those on
extracted wires 21. The nets goal is missed: of the 3,170 nets, 541 are the
ECO's own (392 new, 143 changed, 6 removed) and 2,629 are neighbours whose
wires the router moved, 2,155 of them within 25 um of an added cell. The
attempts to keep them (routing with every other net held) are in the run
record; the miss stands in ``signoff/pending``.
