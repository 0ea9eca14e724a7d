Kingaroy-TPP netlist checks
===========================

Three checks are run on a gate-level netlist of ``kingaroy_tpp``: a proof of
equivalence with the RTL, a simulation that shifts a pattern through every scan
chain, and a four-state simulation of the resets. They take the synthesized
netlist as well as the netlist of the layout, and are repeated on the final
netlist when the layout is complete. Each check ends with a non-zero status
when it fails, when an input or a tool is missing, when it runs out of time,
and when its result cannot be read.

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
   * - ``checks``
     - the three checks
   * - ``checks_bad``
     - the three checks on broken inputs, each of which must fail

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
stages of synthesis as hints. An unknown value in the RTL must be matched by
the netlist for every value that it can take. The budget is 1,800 s. A run
passes only when the proof is complete. A difference, an undecided result and
a time-out are failures.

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

What the checks leave out
-------------------------

The equivalence proof covers the functional modes alone, with ``scan_en`` and
``scan_mode`` at 0. It does not look for glitches on clocks and resets or
judge clock-domain crossings, since the block has several clocks. The shift
path, the scan outputs and the capture of functional data into the chains are
not part of it. The memories are compared at their pins, not by content.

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
