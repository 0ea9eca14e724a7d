Kingaroy-TPP netlist checks
===========================

Four checks are run on a gate-level netlist of ``kingaroy_tpp``: a proof of
equivalence with the RTL, a simulation that shifts a pattern through every scan
chain, a four-state simulation of the resets, and a simulation of rate changes
and resets under traffic. They take the synthesized netlist as well as the
netlist of the layout, and CI runs them on the final netlist. Two more checks
take the final layout: the rate switch simulated with SDF delays, and the
layout gate, which reads the routed database in every mode and corner. Each check ends with a non-zero status when it fails, when an
input or a tool is missing, when it runs out of time, and when its result
cannot be read.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``check_netlist``
     - netlist and scan chain list written from the layout database
   * - ``check_equivalence``
     - proof that the netlist equals the RTL in the functional modes
   * - ``check_scan``
     - shift simulation of all 16 chains at once
   * - ``check_reset``
     - four-state reset simulation
   * - ``check_switch``
     - rate changes and resets under traffic
   * - ``checks``
     - the four checks
   * - ``checks_bad``
     - the four checks on broken inputs, each of which must fail
   * - ``bench_bad``
     - the testbench on copies of the RTL with one fault each, each of which
       must fail with the message of its check, and on the unchanged RTL
       (Kingaroy-TPP verification, Bad inputs of the testbench)

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``CHECK_STAGE``
     - ``place``
     - layout stage whose database gives the netlist and the chains
   * - ``CHECK_DB``
     - ``build/flow/$(CHECK_STAGE)/kingaroy_tpp.odb``
     - layout database
   * - ``CHECK_NETLIST``
     - ``build/checks/$(CHECK_STAGE)/kingaroy_tpp.v``
     - netlist under check
   * - ``CHECK_CHAINS``
     - ``build/checks/$(CHECK_STAGE)/scan_chains.txt``
     - chain list that the shift simulation expects
   * - ``RST_N_NS``, ``HRESETN_NS``
     - 200, 100
     - reset lengths of the reset simulation

Results are written to ``build/checks/NAME/``, where NAME is the folder of
the netlist (``place`` for the default, ``synth`` for
``CHECK_NETLIST=build/flow/synth/kingaroy_tpp.v``). The final netlist is
checked with ``CHECK_STAGE=final``, or with ``CHECK_NETLIST`` set to a
netlist that the flow wrote from that stage.

Netlist and chains from the layout
----------------------------------

The netlist is written from the layout database without the cells that have
no logic (taps, decaps, fillers and diodes). From the same database each
chain is traced from ``scan_in[k]`` to ``scan_out[k]``. The trace passes
buffers, inverters and delay cells that repair has inserted, and the AND gate
that holds each scan output low unless ``scan_mode`` is high. It counts the
inversions on the way. Every net of a chain must lead to exactly one scan
input or to the chain's own scan output. The trace stops with an error on a
fork, an open end, a loop, a chain that leaves at another output, or a scan
flop that no chain passes. The two enable flops of the ``fmt_clk`` switch are
the only flops outside the chains.

The chain list (``scan_chains.txt``) holds one line for each chain, with the
index, the number of flops and the parity of the inversions.
``scan_members.txt`` names every flop by chain and position.

Equivalence
-----------

The reference is the RTL of ``design.json`` at ``LANES`` = 6, read with the
slow standard-cell library and the memory views, so that the kit cells of the
RTL and the 13 memory macros are compared as cells. The scan outputs are taken
off the reference and off a copy of the netlist, because the RTL ties them
low and the layout stitches the chains to them. The proof holds ``scan_en``
and ``scan_mode`` at 0, lists every clock of ``design.json``, and uses the
stages of synthesis as hints. Registers are paired by name, and the copies of
a clock gate that the clock tree places are allowed beside their original,
since each copy takes the same enable while the clock is low. With free
register matching the routed netlist gave no answer. An unknown value in the RTL must be matched by
the netlist for every value that it can take. The budget is 1,800 s. A run
passes only when the proof is complete. A difference, an undecided result and
a time-out are failures.

Four settings of the equivalence checker make a pass say less. The table gives
what a pass then leaves unjudged and which checks of the final netlist cover
it. The project's checks run on that netlist in CI and in ``make signoff``.
Those of the sign-off command ran on it in the whole run s04, since CI runs
only their function group. The tools document (Tools, Equivalence job) names
the settings as the checker spells them.

.. list-table::
   :header-rows: 1

   * - Setting
     - Not judged by a pass
     - Covered by
   * - copies of a clock gate are accepted beside their original
     - whether each copy starts in the state of its original. The copies agree
       from the first low phase of their clock, since every latch is open
       then.
     - in full by the sign-off command's gate-level simulation, which passes
       the bench on the final netlist from three random starts and from all
       ones
   * - pulses on clocks are not judged
     - a pulse on a clock that the RTL lacks
     - ``check_switch`` and ``check_switch_timed`` for the ``fmt_clk`` switch,
       at the rate changes and resets that they make. Static timing never
       times the gating of a switch leg, so a change at another phase is not
       covered. The enables of the clock gates and their copies meet setup
       and hold at every corner (layout gate, sign-off slack), so the gates
       pass no pulse.
   * - pulses on clears are not judged
     - a pulse on an asynchronous clear that the RTL lacks. Only the AHB
       slave and the ``hresetn`` synchronizer have such clears.
     - in part. The sign-off crossing check finds the listed synchronizer of
       each reset, and sign-off slack includes recovery and removal, but
       nothing looks for a pulse.
   * - pulses on crossings are not judged
     - a pulse on a crossing between clocks that the RTL lacks, such as logic
       that glitches ahead of a synchronizer
     - in part. The sign-off crossing check holds each crossing to the
       structure of its listed scheme, and every path between clocks must
       have a bounded delay, but nothing looks for a pulse.
   * - the reference is the synthesis front end's word-level reading of the
       RTL
     - the reading itself, so a misreading that synthesis shares goes unseen
     - in full by the sign-off RTL check, which matches the final netlist to
       the RTL as the sign-off command reads it, by proof and over random
       cycles where the proof is incomplete
   * - ``scan_en`` and ``scan_mode`` are held at 0
     - all that either does when high: the shift path, the test clock
       multiplexers, the reset bypass, the ``fmt_clk`` switch held on its
       ``bc_clk`` leg and capture into the chains
     - ``check_scan`` for the length and polarity of each chain. The sign-off
       gate-level simulation runs the bench's scan-mode phase without delays,
       and sign-off slack times ``shift`` at every corner. Nothing covers a
       capture followed by a shift.

Scan shift simulation
---------------------

The netlist is simulated in four states with the kit's cell models built for
function alone. Sequential cells get one nanosecond from clock to output and
all other cells none, so every flop of a chain samples before any of them
changes, whatever the depth of the clock tree. The memory macros are black
boxes whose outputs are unknown.

``scan_mode`` and ``scan_en`` are high, both resets are held inactive, the
functional clocks are held low, and ``scan_clk`` runs at 50 ns. All 16 chains
shift at once, starting from unknown flops:

1. ones, for the longest chain plus 16 cycles, which fills every chain;
2. a prefix of 64 zeros with a single one at bit 8 + 3k for chain k, so that
   two chains of one length that were exchanged still differ;
3. 0011 repeated, until the longest chain has shown its whole prefix and 16
   further bits.

Before each rising edge of ``scan_clk``, ``scan_out[k]`` must equal the bit
that entered ``scan_in[k]`` exactly L cycles earlier, inverted where the trace
found an odd number of inversions, where L is the traced length. Every cycle
from the L-th on is compared. Any difference or unknown value fails the chain,
and the log gives the measured length of each chain.

Reset simulation
----------------

The netlist is simulated in four states from unknown flops, with the same cell
models and memory boxes. All rising edges lie at 0 (``core_clk`` 9.98 ns,
``bc_clk`` 24.95 ns, ``bc2x_clk`` 12.475 ns, ``hclk`` 20 ns). ``scan_mode``,
``scan_en``, ``scan_clk`` and all data inputs are 0. ``rst_n`` is low for
200 ns and ``hresetn`` for 100 ns, the minimum lengths of the Kingaroy-TPP
specification (Resets), and both then stay high until 5 us.

The control outputs are sampled every nanosecond, midway between the
nanosecond marks. ``ser_valid`` and ``ser_first`` are judged from four
``bc_clk`` periods after ``rst_n`` rises, and ``ahb_readyout`` and
``ahb_resp`` from four ``hclk`` periods after ``hresetn`` rises, which is two
periods beyond the release of each synchronizer. None of them may be unknown
or floating. ``ser_valid`` must also be low, because ``dig_bcr`` never rises
and the core never reaches its running state.

Rate switch simulation
----------------------

The netlist is simulated in four states with the same cell models, but the
memory macros are the behavioural models of the RTL bench instead of black
boxes, so that every frame is defined. The models start with random contents.
``bc_clk``, ``core_clk`` and ``bc2x_clk`` rise together at 0 and every
49.9 ns. ``hclk`` runs at 20 ns with its rising edges 3.217 ns after the
nanosecond marks, so that no flop samples a signal from another domain in the
step in which it changes. ``scan_mode``, ``scan_en`` and ``scan_clk`` are 0.
``rst_n`` is low for 200 ns and ``hresetn`` for 100 ns from the start.

After every ``bc_clk`` edge ``dig_sample`` takes a random value, and
``dig_bcr`` is raised once every one to four crossings at random. A
single-master AHB-Lite bus writes the five coefficients and the 24 gains, so
that frames carry non-zero sums, and polls ``STATUS.running`` before the first
rate write and after every reset. The run then has three parts.

1. Eight writes to ``CONTROL.rate`` that alternate between the rates, each
   started a different number of ``bc_clk`` and ``hclk`` cycles after the
   frames of the previous rate have settled.
2. Four pulses of ``rst_n`` at 10.24 Gb/s, at 0.05, 0.35, 0.65 and 0.95 of a
   ``fmt_clk`` high phase after the first to fourth following rising edge.
3. The same four pulses at 5.12 Gb/s, each after a write that selects that
   rate.

Every rate change and every reset is followed by at least eight frames at the
expected rate before the next one starts. ``fmt_clk`` is the net on pin Y of
``u_clocks.u_fmt_nand``, and the leg enables are the nets on pin B of
``u_clocks.u_fmt_bc_nand`` and ``u_clocks.u_fmt_bc2x_nand``. The end of a write
is the ``hclk`` edge at which ``ahb_readyout`` completes it, and a word is
sampled 3 ns after the rising edge of ``fmt_clk`` that launched it.

.. list-table::
   :header-rows: 1

   * - Observed
     - Requirement
   * - each high and low phase of ``fmt_clk`` from the release of ``rst_n``
     - at least 6.2365 ns (half a ``bc2x_clk`` period less 1 ps), with every
       edge a multiple of 6.2375 ns from time 0 and no glitch of zero width
   * - leg enables
     - never unknown, never both high
   * - first rising edge of ``fmt_clk`` after a leg enable rises
     - on a ``bc_clk`` edge
   * - ``ser_valid`` after a rate write
     - low at most two crossings after the end of the write, and high again
       at most four crossings after it, at a ``bc_clk`` edge with
       ``ser_first``
   * - words at 10.24 Gb/s
     - ``fmt_clk`` period 12.475 ns, both words valid, ``ser_first`` high on
       the word launched at a ``bc_clk`` edge and low on the next
   * - words at 5.12 Gb/s
     - ``fmt_clk`` period 24.95 ns, every word valid with ``ser_first``
   * - content of each valid frame
     - correct parity. At 10.24 Gb/s each sum equals the ET of its four
       towers. At 5.12 Gb/s a sum is zero exactly where the lane's hit bits
       are zero, and bits 111 to 80 are zero
   * - bunch-0 marker
     - high exactly in the frames of crossings captured with ``dig_bcr``
       high nine crossings earlier, and high at least once in the first four
       frames after every change
   * - ``rst_n`` low
     - ``ser_valid`` low from three crossings after ``rst_n`` falls until the
       first valid word after it rises, which comes at a ``bc_clk`` edge with
       ``ser_first`` and at 10.24 Gb/s
   * - ``ser_word``, ``ser_valid``, ``ser_first``
     - change only 1 ns after a rising edge of ``fmt_clk``
   * - ``ser_valid``, ``ser_first``, ``ahb_readyout``, ``ahb_resp``
     - never unknown, from four periods after the first release of their
       reset, sampled every nanosecond

Without delays a broken interlock shows at most as a glitch of zero width.
Every falling edge of ``bc_clk`` coincides with a rising edge of ``bc2x_clk``,
so an overlap of the two enables makes ``fmt_clk`` fall and rise again in the
same time step. Whether the glitch appears depends on the simulator's order of
events, so the bench fails on the overlap of the enables as well as on the
glitch.

A run passes only when it has judged 12 rate changes, 8 resets and 16 starts
of a leg, when the rate writes ended in at least four of the five slots of the
frame, and when it has seen a ``fmt_clk`` pulse in every ``bc_clk`` period, at
least 160 frames and at least 64 frames with a non-zero sum. An AHB phase
longer than 100 ``hclk`` cycles, 60 polls of ``STATUS`` without the running
state, 60 crossings without the expected frames and 100 us of simulated time
are failures.

Broken inputs
-------------

Each check is shown to fail on a broken input by a target of its own, which
passes only where the check fails for the expected reason.

.. list-table::
   :header-rows: 1

   * - Target
     - Broken input
     - Expected failure
   * - ``check_equivalence_bad``
     - the first ``nand2_1`` of the netlist made a ``nor2_1``
     - not equivalent
   * - ``check_scan_bad``
     - scan inputs of flop 10 of chain 0 and flop 20 of chain 5 exchanged
     - both chains differ in length and pattern
   * - ``check_reset_bad``
     - ``rst_n`` low for 20 ns, less than one ``bc_clk`` period
     - ``ser_first`` unknown after the reset
   * - ``check_switch_bad``
     - the ``bc_clk`` enable held at 0 in the logic before the ``bc2x_clk``
       enable flop
     - both switch legs enabled, and a glitch of zero width on ``fmt_clk``
   * - ``check_switch_bad``
     - the ``bc2x_clk`` enable flop clocked on the rising edge
     - a ``fmt_clk`` high phase of 1 ns

The ECO's layout
----------------

The same checks run on the layout of the tower mask ECO (Kingaroy-TPP tower
mask ECO) through targets of their own, which pass the ECO's files in place of
the release's and leave the release's build as it is: ``eco_checks``
(netlist and chains from ``build/eco/eco_final``, equivalence with the
patched RTL against the patched synthesis's stages, scan shift, reset and
rate switch), ``eco_clocks``, ``eco_timing``, ``eco_check_layout`` (with the
router's report of the ECO's route), ``eco_check_switch_timed``,
``eco_views`` and ``eco_targets``. ``eco_frozen_check`` fails where the
committed frozen table differs from the one that the layout gives, and
``eco_views_diff`` (``scripts/views_diff.py``) fails where the ECO's LEF
differs from the release's or a model loses or gains a pin or arc, unless
``signoff/pending`` lists it; it was seen to fail on the ECO's LEF before
that difference was listed, and on a listed key under which nothing fails;
``eco_frozen_check`` was seen to fail on a copy of the table with one name
taken out.
``make signoff`` runs all of them after the ECO's own sign-off run.
Two more targets measure the ECO and judge nothing: ``eco_account``
(``scripts/eco_account.py``) counts the added cells by stage and kind and
sorts the nets whose wiring differs from the start into the ECO's own, those
whose pins changed and neighbours that the router moved, and
``eco_margins`` compares the last repair's extraction with the SPEF of a
sign-off run of the ECO's configuration on the nets of its cells. Both fail
where their inputs are missing. ``eco_mask_paths``
(``eco/scripts/mask_paths.tcl``) gives, for each lane, the planned repeaters
on the worst path of each of its four mask bits, the worst setup slack at ss
from those registers to the lane's ET registers on the ECO's own extraction,
and the slack of the lane's update loop; it stops where a mask register or a
path is missing, as it did on the final database of 1.3.

What the checks leave out
-------------------------

The equivalence proof covers the functional modes alone. What its settings
leave unjudged, and what covers it, is listed under Equivalence. The scan
outputs are not part of it, and the memories are compared at their pins, not
by content.

The shift simulation observes the length and polarity of each chain, not the
order of the flops within it, so two links exchanged inside one chain go
unseen. It does not capture functional data (``scan_en`` low), does not test
the ``scan_mode`` bypass of the reset synchronizers, and gives no timing:
setup and hold of the chains are left to static timing in the ``shift`` mode.

The reset simulation has no timing either, and its inputs stay at 0, so no
AHB transfer is made and no crossing becomes valid. An absent ``hresetn`` is
not detected, because the AHB outputs settle from the idle bus alone. The
memory contents, ``ser_word`` and ``ahb_rdata`` are not judged, and reset
lengths between the minimum and zero are tried only at 20 ns.

The rate switch simulation has no timing either. Skew between the two legs,
the delay of the enables and the real width of the pulses near a change are
left to static timing. The memories start random, so frames are judged for
their consistency and for the bunch-0 marker, not against the processing of
the specification. One ``hclk`` phase and one random seed are run. The
counter's wrap after bunch 3,563, ``rst_n`` at other phases or shorter than
its minimum, ``hresetn`` during traffic, a write during a rate change and
``scan_mode`` are not tried. The enable of the ``bc_clk`` leg cannot be shown
to depend on the other enable here, because the ``bc2x_clk`` enable always
falls half a ``bc2x_clk`` period before the ``bc_clk`` leg's falling edge.

Timed rate switch simulation
----------------------------

``make check_switch_timed`` writes SDF from the final layout at ss (slow
Liberty, max extraction, late delays) and at ff (fast Liberty, min
extraction, early delays), in one session for each corner, and simulates the
final netlist annotated with it. The memories are the behavioural models of
the bench, and their SDF entries, the only ones left unannotated, must match
the memory count exactly. Inputs change from the clock at one of their own
port registers. The bench makes 16 rate writes, started in each of the four
``bc2x_clk`` half periods within ``bc_clk``, in both directions, then pulls
``rst_n`` low 16 times during a change, spread over the crossings around the
switch's select change. ``fmt_clk`` is watched at ``u_clocks.u_fmt_nand/Y`` and
at four leaf registers from the west to the east end of the south band.

.. list-table::
   :header-rows: 1

   * - Observed
     - Requirement
   * - high phases at the switch output and the leaves, from the release of
       ``rst_n``
     - at least 6.2375 ns, half the ``bc2x_clk`` period, to the simulation's
       time step
   * - low phases, from the release of ``rst_n`` to the first rate write
     - at least 5.9375 ns, half the period less the duty-cycle limit of 0.3 ns
   * - low phases after the first rate write
     - at least the lesser of 6.2375 ns and the steady 10.24 Gb/s low phase at
       the same point
   * - ``ser_valid``
     - high again within four crossings of the end of the rate write, and
       every bunch-0 marker in the right frame
   * - timing checks of the cell models
     - none, but at the first stage of a synchronizer

The floor of the high phase is the requirement's: no ``fmt_clk`` pulse
narrower than half the faster period. The rule for low phases after the first
write is relative, because the clock path rises and falls at slightly
different delays, so that the steady low phase at 10.24 Gb/s can already lie
under 6.2375 ns; a switch that cuts a phase still fails it. A high phase under
the floor fails the check unless ``signoff/pending`` holds the row
``check_switch_timed.high_phase`` (``eco_check_switch_timed.high_phase`` on
the ECO's layout) whose reason opens with the shortest high phase of the
corner, as ``shortest high phase ss 6.142 ns, ff 6.176 ns``
(``scripts/timed_pending.py``). The bench then accepts high phases down to
1 ps under that figure, reports ``FAIL high_phase`` with the count and the
shortest phase, and ends with ``timed rate switch passed but for the listed
high phase miss``; a shorter phase still fails, and so does a row without
figures. ``check_switch_timed_bad`` runs the bench with the pending list's
figure for the corner in force: at ss on the rising-edge mutant of
``u_clocks.enable_bc2x`` and on an SDF that delays that enable by 5.5 ns, each
of which must fail on a short high phase, and on an SDF that delays the rise
of the switch output by 0.4 ns; at ff, where the high phase lies nearest the
floor, on one that delays it by 0.1 ns. Both late rises must fail on the
6.2375 ns floor. A pending row without figures must fail to read.

Layout gate
-----------

``make check_layout`` reads the final database in eleven sessions of one
thread each and fails, unless ``signoff/pending`` lists the item as
``check_layout.GATE``, on any of these:

.. list-table::
   :header-rows: 1

   * - Gate
     - Fails on
   * - ``router_drc``
     - a marker in the detailed router's report, or a line of it that cannot
       be read
   * - ``open_nets``
     - a signal net of two or more pins without wiring, or whose wires, vias
       and pin shapes do not join all its pins
   * - ``macros``
     - a memory that is not fixed, outside the core, off the 0.005 um grid, in
       an orientation its abstract does not allow, or inside another's halo
   * - ``supply``
     - a supply pin of a cell or memory not on ``VDD`` or ``VSS``, a pin with
       metal that the net's special wiring does not reach, or a failed grid
       check
   * - ``unmatched_constraints``
     - any message while the constraints load, such as an object not found
   * - ``unconstrained_endpoints``
     - an unconstrained endpoint in a mode, except an input that nothing
       reads (``ahb_trans[0]``)
   * - ``setup_slack``, ``hold_slack``
     - negative slack in ``func10g``, ``func5g`` or ``shift`` at ss, tt or ff
       on the final parasitics, one corner a session

A missing report, a crashed session or an unread line fails the gate.
``make check_layout_bad`` builds broken copies (a marker, an unreadable and a
missing router report, an open and an unrouted net, a memory off the grid and
rotated, a disconnected memory supply, a constraint on a missing pin, an
output left without its delay, a 30 ns uncertainty and a missing SPEF file)
and passes only when each fails its gate.

Power and area targets
----------------------

``make targets`` reads ``report.json`` of the last whole sign-off run and
judges four items against the targets of release 1.2, which the Makefile
holds with their derivation from release 1.1: memory power (at most
119.8 mW), memory power against its prediction (within 5% of 131.1 mW, run
record r30), power outside the memories (at most 108.0 mW) and standard-cell
area (at most 630,050 um2). A miss fails the check unless
``signoff/pending`` lists it as ``check_targets.ITEM``, and a listed item
that is met is reported as no longer needed. A missing or cut report, a
missing figure, a pending row without a reason and a row that names no item
fail it; ``make targets_bad`` runs those cases and CI runs that target.
