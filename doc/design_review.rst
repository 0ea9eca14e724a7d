Kingaroy-TPP design review
==========================

The plan was reviewed twice against the requirements before design work, by
working concrete cases through it. Each finding below has its failing case,
its severity, the fix that went into the plan or the design, and the test or
run that covers it. Runs of the testbench are named by their ``+test=`` value
(Kingaroy-TPP verification, Runs).

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With position 63, pair B0 is read on averages port 1 in slot 2 and
       written on port 0 in slot 4, where AHB access was planned, so either
       the update or the access is lost.
     - serious
     - Averages port 0 is free only in slot 1, which carries AHB reads and
       writes and the refresh read, AHB first. AHB writes to the averages get
       ERROR while updates are enabled.
     - bench run ``tables``
   * - R2
     - The refresh read on port 1 in slot 4 met the B0 write of the same word
       at {band, 63, 0}, and froze an undefined word into the pedestals.
     - serious
     - The refresh reads averages port 0 in slot 1 and writes pedestals
       port 0 in slot 4. Only the forwarded update read meets a write to its
       word.
     - bench run ``tables`` (refresh pass across the saturated word)
   * - R3
     - A direct core-to-fmt path at 10.24 Gb/s leaves -0.12 ns before any wire.
     - serious
     - The frame goes to a ``bc_clk`` hand-over register (4.99 ns pair), which
       the output stage reads (12.475 ns). Latency is 9 crossings.
     - placed timing of the hand-over in both modes; skew at the capture and
       hand-over registers after the clock tree
   * - R4
     - Stock trees and a second mux behind the switch give 5.9 to 6.3 ns of
       insertion against 4.5 ns.
     - serious
     - One 4.0 ns target for every tree, hand-placed spines, one gate level,
       no mux after the switch.
     - insertion-delay report after the clock tree, in each mode
   * - R5
     - A reset of one side of the AHB-to-core handshake clears held address
       and data while the other side still acts on them.
     - serious
     - Held registers have no reset; each side's handshake flops are reset by
       their own reset or a synchronized copy of the other's; a request whose
       sender is in reset is dropped; on ``rst_n`` the request is withdrawn
       before ERROR.
     - bench runs ``ahb_resets`` and ``random_resets``
   * - R6
     - During a rate switch ``fmt_clk`` stops for 2.5 crossings while
       ``ser_valid`` stays high on a frozen word.
     - moderate
     - A rate change is a sequence: invalid words, then the select, then
       ``ser_valid`` with the first aligned word, within four crossings.
     - bench run ``rate_switch``; netlist simulation of the switch
   * - R7
     - The rate select from a 4 ns core tree to root flops has 1.25 ns, and a
       false path risks a runt pulse.
     - moderate
     - The select passes a ``bc_clk`` register; every step is timed between
       related clocks; one falling-edge enable flop per leg.
     - placed timing of the select path in both modes
   * - R8
     - After ``rst_n`` the lanes update averages from cleared capture
       registers and an unlocked slot counter.
     - moderate
     - Updates and ``ser_valid`` wait for the running state.
     - bench run ``reset_update``
   * - R9
     - An asynchronously cleared address flop changes inside the macro's
       setup window and writes a mixed address.
     - moderate
     - Registers that drive SRAM pins are reset synchronously.
     - bench run ``reset_update``
   * - R10
     - An asynchronous reset of an active switch enable cuts an ``fmt_clk``
       pulse to 1.5 ns.
     - moderate
     - The enables take the reset on their own falling edges.
     - bench run ``rate_switch`` (output spacing only); netlist simulation of the switch
   * - R11
     - 93 to 137 tracks a lane cross the north row where a 40 um channel has
       about 90.
     - moderate
     - 60 um channels in the north row, port 0 buses in the outer bands, band
       bits on the bottom-edge address pins.
     - congestion map of the north channels at global placement
   * - R12
     - In shift the ``hclk`` tree has 1 to 2 ns of insertion against 4 ns, and
       the fmt tree skipped the switch.
     - moderate
     - One insertion target for every tree, the ``hclk`` tree padded, and
       ``scan_clk`` passes the switch.
     - skew report in shift at both corners
   * - R13
     - 56% utilization gives a strip shorter than the macro rows need.
     - moderate
     - Utilization is counted outside macros and halos; if the rows do not
       fit the 56% strip, the smallest 4:1 strip that holds them is used and
       the miss is listed.
     - floorplan check script
   * - R14
     - 24 ETs of 8 bits and six 10-bit sums need 252 bits against 224.
     - moderate
     - 7-bit ETs, 9-bit sums, a bunch-0 marker and a parity bit.
     - bench run ``saturation``
   * - R15
     - The macro's 0.53 ns typical read is about 1.06 ns at ss, not 0.58 ns.
     - minor
     - The half-cycle read is planned with twice the typical delay; figures
       resting on the view are estimates.
     - slack of the half-cycle read in the run records

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``rst_n`` falls in the cycle between an update read and its write. An
       asynchronous reset clears the read and filter registers at once while
       a synchronously reset write enable stays active, so the macro stores an
       average computed from zeros, and a reset near the edge can make the
       address flops metastable. The fmt switch enables are exposed the same
       way.
     - serious
     - Every register of the ``bc_clk``, ``core_clk`` and ``fmt_clk`` domains
       takes ``rst_n`` through a two-flop synchronizer as a synchronous reset,
       so assertion is synchronous too and the pipeline keeps its values until
       the reset acts on all of it at one edge.
     - bench run ``reset_update``
   * - S2
     - A slot counter locked to the first rise of the ``bc_clk`` toggle is two
       slots off when the toggle first rises at the non-coincident edge, and
       every second crossing is lost.
     - serious
     - The lock is by run length: two equal samples follow the coincident
       edge and three the other, so the change after a run of two starts
       slot 3, whatever the release phase.
     - bench run ``lock``

Review of the memory clock gates
--------------------------------

Release 1.2 clocks each memory port through its own clock gate, because the
memory views charge internal power on every clock edge whether the port is
selected or not. The change was reviewed by the same rule as the plan, against
the requirements and the changed specification (Kingaroy-TPP specification,
Memories), by working the slots of the frame, the AHB and refresh accesses,
reset, lock and scan through the changed wrappers.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A port clocked only at its selected edges keeps its last registered
       select. After the update write of pair B1 at the edge of slot 0, port 0
       has no edge in slot 1, so with a saturated position the update read of
       A1 on port 1 at that edge meets a write that is still in progress on
       the same word, and the read is corrupted.
     - serious
     - Port 0 is also clocked at the edge after each write, where it samples
       ``csb`` high.
     - bench runs ``workload``, ``saturation``, ``ahb_resets`` (they failed
       without the fix)
   * - M2
     - The mirror case on port 1. The macro's word line stays on from a read
       until the port's next rising edge. Port 1 reads A1 at 9.98 ns and,
       with B0 and B1 forwarded, has no edge until 49.90 ns, while port 0
       writes A0, A1 and B0 into the same row at 19.96, 29.94 and 39.92 ns.
       A pedestal read at slot 3 stays open through an AHB write of the same
       word at slot 4, and a mask read at slot 3 through an AHB mask write.
     - serious
     - Port 1 is also clocked at the edge after each read. Port clock edges
       in the ``workload`` run fall to 43% of the free-running count, against
       35% without this fix.
     - simulation of the bench with a checker of writes into a row that the
       other port holds open: 832 such writes in ``workload`` and 4,894 in
       ``tables`` without the fix, none with it
   * - M3
     - The macro models of the testbench have no open row, so the bench
       passes with M2 present.
     - serious (coverage)
     - None in release 1.2, whose bench was locked; the checker of M2 was run
       once, outside the regression. Release 1.2.1 puts the check into the
       memory models that every run uses: a write into a row that the other
       port holds open, or a read of a row that the other port is still
       writing, fails the run.
     - memory rows check in every run (Kingaroy-TPP verification); seen
       failing with the closing edge of port 0 taken out (M1) and with that
       of port 1 (M2)
   * - M4
     - Pedestals port 1 reads every pair from the slot lock on, while the
       first four crossings after the lock are never output and only the
       crossing before the first valid one feeds the peak finder. Without
       ``dig_bcr`` the reads go on, four a frame in each lane, with no
       result used.
     - minor
     - None: a few reads after each lock, and the block has no function
       without ``dig_bcr``.
     - not covered

Review of the clock entry
-------------------------

Release 1.3 builds the test multiplexers and the ``fmt_clk`` switch of NAND
pairs (Kingaroy-TPP specification, Clocks), so that the high phase at the
registers stays within 0.3 ns of half the period. The change was reviewed by
reading, before the RTL, against the specification's clocking and reset
sections. A rate change was started in each ``bc2x_clk`` half period of a
``bc_clk`` period in both directions, ``rst_n`` was taken before, between and
after the enables' moves, ``scan_mode`` rose and fell with either leg selected,
and a runt was put on either leg at the enable flops' edge. Transistor-level
runs of the kit's cell netlists at ss and zero-delay runs of the old and new
``tpp_clocks`` against each other supported the reading.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The enable flops take the falling edge of their leg. The NAND pair
       falls 0.22 to 0.35 ns sooner than the ``mux2_8``, so the path from
       ``u_rst_bc_sync.stage2`` to ``enable_bc2x``, at +0.103 ns in 1.2.1,
       fails setup at ss.
     - serious
     - A second delay cell (``clkdlybuf4s25_1``) in front of each enable
       flop. The enable still reaches its gate about 3.8 ns before the leg's
       next rising edge at ss.
     - setup at sign-off; the timing report's section from the reset
       synchronizer to the enables
   * - E2
     - The pads of 1.2.1 take back the high phase that the ``mux2_8`` and the
       ``or2_4`` add. On a balanced entry a ``dlymetal6s6s_1`` on an inverted
       stretch shortens the high phase by 0.28 to 0.34 ns.
     - serious
     - Both pad lists hold cells whose rise and fall differ by 0.03 ns or
       less at ss.
     - clock report, ``duty_cycle``
   * - E3
     - The clock report turns the edge round only at inverters, so it walks
       a NAND stage on the wrong edge and misreports each stage's share of
       the high phase without failing.
     - serious (check)
     - NAND and NOR stages count as inverting.
     - clock report stage tables of the layout of 1.3
   * - E4
     - ``scan_mode`` falling while ``scan_clk`` and a functional clock are
       high closes both legs of every multiplexer for the inverter's delay,
       and each tree and enable flop sees an extra falling edge (0.76 ns
       low at ss with an ``inv_1``). The ``mux2`` gives none.
     - minor
     - ``scan_mode`` changes only while the clocks are low, and ``rst_n`` is
       asserted after it falls (Kingaroy-TPP specification, Clocks, and
       Kingaroy-TPP interface, Ports). The inverter is an ``inv_2``.
     - not covered; the testbench raises ``scan_mode`` with the clocks low
   * - E5
     - The nets inside the multiplexers and the switch lie above the roots
       from which the clock stage protects the clock nets, so later repairs
       could buffer them.
     - minor
     - The clock stage protects them too.
     - clock report stage tables (no cell between the NANDs)
   * - E6
     - Rate changes in each half period in both directions, and ``rst_n``
       during a change, in the new polarity. A disabled leg's NAND sits high,
       and an enable that changes while its leg is low leaves it high, so the
       output NAND sees no event.
     - none
     - None: the switch behaves edge for edge as the AND-OR switch.
     - ``check_switch``, ``check_switch_timed`` and their bad cases
   * - E7
     - A runt on a leg reaching the gate and the enable flop's clock passes
       both structures from 0.23 ns at half swing. The NAND pair passes runts
       about 0.05 ns narrower.
     - minor
     - None: the clock source gives no runts.
     - not covered
   * - E8
     - Found on an earlier layout of 1.3, not by the reading. The switch took
       its ``bc_clk`` leg from the NAND that drives the ``bc_clk`` trunks,
       while the ``bc2x_clk`` leg's NAND drives only the switch, so the
       ``bc2x_clk`` leg reached the switch 0.32 ns sooner at ss. With the
       trees balanced in ``func5g``, the ``fmt_clk`` registers came that much
       early in ``func10g``, and the ``bc_clk`` domain's skew reached the
       0.6 ns limit.
     - serious
     - The switch's ``bc_clk`` leg has an output NAND of its own
       (``u_bc_tmux_leg``), and the ``bc_clk`` enable flop is clocked from
       it.
     - clock report, skew of the ``bc_clk`` domain and at the output
       registers in ``func10g``

Review of the tower mask
------------------------

Release 1.4 adds the ``TOWER_MASK`` register as an ECO on the layout of 1.3
(Kingaroy-TPP tower mask ECO). The change request was reviewed by one reader,
before the patch, with the change request, the specification and the
interface document alone. A write was completed in each slot of the frame and
at the edge of slot 4, during a rate change, and with ``rst_n`` or ``hresetn``
alone asserted in the middle of it; every tower was masked; a tower was
unmasked between a crossing and its peak decision; the register was read
after an ERROR transfer; and the three places for the mask bits were set
against the slack of the layout of r34 at ss.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The request says that each crossing's e(n) uses one mask value, but
       not whether per tower or per crossing. The ET registers of pairs A0,
       A1, B0 and B1 load at the edges of slots 4, 0, 1 and 2, so a write
       completed at the edge of slot 4 or slot 1 gives towers 4i and 4i+1
       of one crossing the old mask and towers 4i+2 and 4i+3 the new one.
       Per crossing the rule fails in two of five slots, which the ``hclk``
       phase picks.
     - serious
     - The rule is stated per pair of towers, as the interface's rule for
       every register allows (interface, Requests that meet, and
       specification, Gain and noise cut, which gives the edge of each
       pair). Every output of one tower's crossing comes from one value.
     - ``tower_mask``: mask changes under traffic in random slots, each
       tower's switch crossing checked in order, 425 frames checked while a
       change was open
   * - M2
     - Masking a tower between crossings n and n+1 of a rising pulse gives
       E(n) = e(n) although neither mask value alone gives a peak there;
       unmasking a steady tower gives one peak at its first crossing.
     - minor
     - Defined and written down (specification, Peak finder; interface,
       Requests that meet): a masked crossing counts as e = 0 for its
       neighbours. It is the behaviour of a gain step to 0 today.
     - ``tower_mask``: at least one peak made by clearing the mask between a
       crossing and its peak decision (77 in the run of ``lock`` then
       ``tower_mask``)
   * - M3
     - A ``TOWER_MASK`` write during a rate change: the first frames at the
       new rate may carry the old mask.
     - none found
     - The mask acts before E(n) and the rate only at the output stage, so
       ET7, sums and hits come from one E(n) at both rates.
     - ``tower_mask`` writes at 5.12 Gb/s; rate change tests unchanged
   * - M4
     - ``rst_n`` alone in the middle of a write: ERROR or OKAY by the
       interface's rule, and the register reads 0 afterwards in both cases,
       so a noisy tower is unmasked from the first valid crossing.
     - none found
     - Written down: after ``rst_n`` no tower is masked (interface, Resets at
       the interface); software writes the mask again.
     - ``tower_mask``: reset value after ``rst_n``; ``ahb_resets`` and
       ``random_resets`` with the new register in the map
   * - M5
     - ``hresetn`` alone in the middle of a write: the transfer is abandoned,
       and the register must hold the whole old or the whole new value.
     - none found
     - All 24 bits load at one core edge from the held write data.
     - ``tower_mask``: kept through ``hresetn`` alone
   * - M6
     - 0x0028 answered ERROR in 1.3 and must now be decoded, while 0x002C to
       0x003C stay unmapped; a partial decode could alias it with ``GAIN``\ 10
       or filled-bucket mask word 10.
     - minor
     - The decode takes 0x0028 in; the decode-to-error path had +3.880 ns.
       The filled-bucket mask keeps that name in the documents, so that the
       two masks are not confused.
     - ``tower_mask`` read-back; the bench's unmapped addresses start at
       0x002C
   * - M7
     - Bits above 23 written as 1.
     - none found
     - They read 0 and ignore writes.
     - ``tower_mask``: 0xFFFFFFFF reads 0x00FFFFFF
   * - M8
     - Mask bits in each lane beside its gain multiplier: the gain path has
       +0.21 to +0.57 ns at ss, the bank would need write data and read-back
       across 4.5 mm, and a copy loaded from the configuration block would
       take effect one edge late.
     - serious if chosen
     - Not chosen.
     - none
   * - M9
     - Mask bits in the configuration block with the read-back in the
       register read multiplexer: the read path from the address register to
       ``hs_rdata`` has +0.242 ns at ss, and one more term there cost up to
       1.3 ns in a trial ECO (run e00, placement estimates).
     - serious
     - The bits stay in the configuration block, wired to the noise cut of
       each lane as ``NOISE`` is (+1.35 ns to the farthest lane). The
       read-back goes through a register of its own, ``mask_read``, loaded
       with the read data and joined after ``hs_rdata``, so that the read
       path keeps its timing.
     - setup at sign-off on the ECO's layout; equivalence with the patched
       RTL
   * - M10
     - The 48 new flops outside the scan chains would break the statement
       that the two switch enables are the only unscanned flops.
     - minor
     - The ECO's scan stage stitches them into the chain of the nearest
       register on the same clock.
     - scan shift check on the ECO's netlist
