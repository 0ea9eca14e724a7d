Kingaroy-TPP tower mask ECO
===========================

Release 1.4 is release 1.3 with one functional change, the tower mask, made
as an ECO on the routed database of 1.3. The RTL, constraints and flow of 1.3
stay as they are, so that make rebuilds its layout byte for byte (run r34);
the change is a patch that make applies to a copy of the design and bench,
and a chain of scripted stages on the rebuilt database.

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
     - The input cones of the registers named for the change are taken from
       the patched synthesis (``scripts/eco_cones.py``). A gate whose function,
       back to registers, ports and macros, is that of a net of the layout's
       own netlist is taken from the layout: random values of the leaves
       propose the pair and an SMT solver proves it. The other gates and the
       48 new registers (as scan flops) are added, and the changed registers'
       data pins move to the new cones.
   * - ``eco_place``
     - Fill is removed. New cells start where their loads weigh eight times
       their drivers, go through a global placement against the locked
       layout and then a detailed placement in which every other cell is
       locked. A new load of a buffered net takes the copy whose driver lies
       nearest. The old cones are swept once nothing reads them.
   * - ``eco_scan``
     - Each new register joins the clock leaf of the nearest register on its
       own clock and gate (at most four new registers to a leaf), and the
       new registers go in one run into the chain of the register nearest
       their middle. Groups of four take their scan enable from a buffer of
       their own.
   * - ``eco_repair``
     - On placement estimates, with every other cell and net kept: new loads
       far from the driver of a net of the layout, or more than two of them,
       hang behind a buffer beside that driver; then slew, capacitance,
       setup and hold repair of the new nets.
   * - ``eco_route``
     - Incremental global route and detailed route of the nets whose pins
       changed, antenna bridges and diodes.
   * - ``eco_fix``, ``eco_fix_shift``
     - The same repairs without hold on the extracted wires of the routed
       ECO, in ``func10g`` and then in shift, with the margins of the release's
       own routed repairs (0.15 ns of setup, slew to 0.3 ns); the nets of the
       layout that feed new cells are open to it here.
   * - ``eco_fix_route``
     - Routing of what the last repairs changed.
   * - ``eco_fill``, ``eco_final``, ``eco_gds``
     - Fill, the final database, DEF, netlist and parasitics, and the GDS, by
       the flow's own scripts.

``make eco_layout`` runs them all, in 2 min 25 s at THREADS 6; a clean rebuild
gave a final DEF byte-identical to the working one at THREADS 6 and 8 (md5
a66c917d).

Frozen table
------------

The sign-off configuration ``signoff/kingaroy_tpp_mask.toml`` includes the
locked limits, the release's modes, memories, port budgets, offsets, memory
pins and crossings, and the table ``signoff/kingaroy_tpp_mask.frozen.toml``,
which ``make eco_frozen`` writes from the reports of the import and placement
stages (``make eco_frozen_check`` fails where the committed table differs).
The start is the rebuilt 1.3 routed database (its final DEF), and ports, pin
shapes, pin order, outline, placement and clock tree are kept. The exceptions
name, one by one, the 48 new registers (new sinks of the tree) and the 317
gates and buffers of the old cones that the sweep removed; no other cell of
the start database matches them.

Targets and results
-------------------

Figures of the ECO come from its whole sign-off run e02
(``runs/e02_eco.rst``) and the project's own checks on its layout, and those
of 1.3 from s14 and r34.

.. list-table::
   :header-rows: 1

   * - Target
     - 1.3 (s14, r34)
     - ECO (e02)
   * - cells moved
     - 
     - 0 (target 0)
   * - cells added
     - 
     - 1,236 (target 398, missed and listed)
   * - nets routed again
     - 
     - 5,667 of 73,677 (target 1,473, 2%, missed and listed)
   * - cells removed
     - 
     - 317
   * - setup at ss, ``func10g`` and ``func5g``; tt; ff
     - +0.279, +2.688, +3.257 ns
     - +0.141, +2.696, +3.262 ns
   * - update loop per lane at ss (``make timing``, ``make eco_timing``)
     - +0.245, +0.379, +0.168, +0.172, +0.153, +0.160 ns
     - +0.175, +0.226, +0.124, +0.090, +0.146, +0.153 ns
   * - setup in shift at ss
     - +6.773 ns
     - +6.749 ns
   * - hold at ff, functional; shift
     - +0.081, +0.103 ns
     - +0.086, +0.101 ns
   * - insertion, ss, functional; shift (``make eco_clocks``)
     - 4.078, 4.271 ns
     - 4.080, 4.280 ns (limit 4.5)
   * - skew, ss, functional; shift
     - 0.455, 0.525 ns
     - 0.456, 0.533 ns (limit 0.6)
   * - duty cycle at ss, worst of ``core_clk`` and ``fmt_clk``
     - 0.200 ns
     - 0.199 ns (limit 0.3)
   * - clock-pin slew at tt
     - 139.0 ps
     - 143.2 ps (limit 150)
   * - slew, capacitance, fanout
     - pass
     - pass
   * - DRC, LVS, antenna, routing, IR (drop)
     - pass (0.083%)
     - pass (0.083%)
   * - layout gate (``check_layout``)
     - 8 of 8
     - 8 of 8
   * - timed rate switch at ss and ff
     - pass
     - pass
   * - power on the workload at tt
     - 233.61 mW
     - 234.13 mW (+0.52, +0.22%)
   * - cell area
     - 666,300 um2
     - 674,202 um2 (+7,902, +1.19%)
   * - equivalence (sign-off ``equiv`` and ``rtl``; ``make eco_checks``)
     - 
     - pass; EQUIVALENT with the patched RTL in 33 s
   * - scan shift, chain lengths
     - 16 chains, chain 5 621 flops
     - 16 chains, chain 5 669 flops (the 48 new flops); the others unchanged
   * - gate simulation of the bench on both netlists; reset simulation
     - 24 of 24; pass
     - 24 of 24; pass
   * - coverage, lines and branches
     - 98.488%, 97.758%
     - 98.510%, 97.826%
   * - mutants, default draw, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Every class closed in 1.3 stays closed. Setup at ss keeps +0.141 ns of the
+0.279 ns: the worst path now runs from the noise threshold registers through
the new noise-cut and mask gates of lane 5. The update loop keeps at least
+0.090 ns. The two goals on the size of the change are missed. The cones and
registers themselves take 318 cells; the other 918 are scan enable buffers
(19), buffers that hold the new loads of nets of the layout (137) and the
repairs on placed and extracted wires (761), since the 24 mask bits cross the
block from the configuration block to the lanes' noise cuts. The ECO's stages
route 1,234 nets, and 1,004 again after the last repairs, and the detailed
router moves the wires of about 3,800 other nets to clear its markers. Both
misses stand in ``signoff/pending`` with the attempts of the run record.
