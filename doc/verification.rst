Kingaroy-TPP verification
=========================

The block is verified by one self-checking testbench, ``tpp_tb``, built with
Verilator from the RTL, the kit cell models and behavioural models of the two
SRAM macros. The testbench compares the design against a reference model
written from the specification (Kingaroy-TPP specification and Kingaroy-TPP
interface), not from the RTL. Every run starts both resets at time 0 and judges
no output before they have acted, so a run also passes from a random or
all-ones start state.

Testbench
---------

The clocks run at their own periods with rising edges of ``core_clk``,
``bc_clk`` and ``bc2x_clk`` aligned every 49.9 ns. ``hclk`` runs at 20 ns with
a phase taken from the seed, so over 9.98 us its edges pass through 499
positions in the slot frame. ``scan_mode``, ``scan_en`` and ``scan_in`` are 0.
A watchdog ends every run after 3 ms of simulated time.

A new crossing is driven 1 ns after each ``bc_clk`` edge: a baseline per tower,
uniform noise, and pulses of five samples with random amplitude. ``dig_bcr``
is driven on a chosen orbit or at listed crossings. It is never driven in the
four crossings after ``rst_n`` rises, where the specification does not fix
whether the capture sees it.

The output is sampled in the middle of each ``bc2x_clk`` period. A word that
leaves the output register at the ``bc_clk`` edge ``k`` belongs to the
crossing captured at edge ``k - 9``. The AHB master issues one transfer at a
time, drives ``ahb_ready`` from ``ahb_readyout`` and abandons its transfer when
``hresetn`` falls. It usually leaves an idle cycle between transfers, and in
some random accesses it drives the next address phase in the last data cycle
of the one before, so that the two run back to back. It never releases
``hresetn`` within 0.5 ns of an ``hclk`` rising edge, so the edge at which the
slave leaves reset is known.

Reference model
---------------

The model processes each crossing 16 crossings after its capture, when the
frame and every AHB access that could have met the crossing are known. It
keeps the tables and registers as histories of versions. Each version holds
the window in which it can have been stored and the set of values it can hold.
The window of an AHB write is its transfer, that of an average update the nine
crossings from capture to output, and that of a refresh copy the frames in
which the copy can fall. A read is correct when its data is one of the values
that the word can hold at some instant of the read. A read of a word that can
hold only one version narrows the set to the value read.

The slave leaves ``hresetn`` through a two-flop synchronizer (Kingaroy-TPP
interface, Resets at the interface). A transfer that starts while ``hresetn``
is low, or at the first or second ``hclk`` edge after it rises, must get a
zero-wait OKAY and changes nothing in the model. Its read data is not checked.
A transfer that starts while ``rst_n`` is low, up to its first ``hclk`` edge
after the release, must get ERROR. One that starts at the second to fifth
edge, or is cut by ``rst_n``, may get either response. A table write cut by
``rst_n`` that gets ERROR may still have landed whole, so the word may hold
the old or the new value afterwards.

A configuration write that lands while a crossing is in flight can reach each
field of that crossing separately (Kingaroy-TPP interface, Address map). The
model then allows, for each average update, every mix of the old and new
fields, but it never lets an older configuration act after a newer one has.
The frames of these crossings are not checked. A crossing that ``rst_n`` cuts
is updated with its own configuration or not at all, never with cleared
registers.

The train position is computed for every possible first copied crossing in
the twelve crossings after ``rst_n`` rises. The first valid crossing ``V`` is
taken from ``ser_valid`` and checked against the rule of the running state:
with ``b`` the first crossing captured with ``dig_bcr`` high since reset,
``V = max(c + 5, b)``. When ``V > b`` the lock ``c = V - 5`` is then exact, and
when ``V = b`` every ``c`` up to ``b - 5`` stays possible. Frames whose
pedestal, position or configuration is not settled are skipped and counted.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Output
     - Check
   * - ``ser_word``, ``ser_first``
     - every valid word against the model: the 10.24 Gb/s words 0 and 1, or
       the 5.12 Gb/s word, including sums, hit map, bunch-0 marker and parity
   * - ``ser_valid``
     - low from three crossings after ``rst_n`` falls until ``V``, high for
       every crossing after ``V`` except during a rate change, first word of a
       crossing only on a ``bc_clk`` edge
   * - output timing
     - every change of ``ser_*`` on a ``bc2x_clk`` rising edge, and at
       5.12 Gb/s on a ``bc_clk`` edge, with no change between the two words
   * - ``ahb_readyout``, ``ahb_resp``
     - high and low while no transfer is in its data phase, the two-cycle
       ERROR, OKAY or ERROR as the interface requires, a zero-wait OKAY for a
       transfer that the slave ignores after ``hresetn``, at most 400 wait
       states
   * - ``ahb_rdata``
     - every OKAY read against the model, for all registers and tables
   * - latency
     - the frame with the bunch-0 marker of an isolated ``dig_bcr`` sample
       appears exactly 9 ``bc_clk`` periods after its capture edge

A run that checks fewer than 100 frames fails.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus and checks
     - Covers
   * - ``+test=workload``
     - 10.24 Gb/s traffic over 1,600 crossings with pedestals, averages and
       gains loaded and updates on, random register reads; averages read back
       after updates stop; prints ``FIGURE lane_towers_per_crossing`` (four
       times the valid frames per crossing over the window) and
       ``FIGURE latency_crossings``
     - throughput, latency, power activity
   * - ``+test=traffic +rate=1``
     - the same traffic at 5.12 Gb/s; prints ``FIGURE latency_crossings``
     - 5.12 Gb/s frame, latency in both modes
   * - ``+test=rate_switch``
     - six rate changes, three each way, at random points of the traffic:
       ``ser_valid`` low at most two crossings after the end of the write and
       back within four, first word with ``ser_first`` and the new format
     - Rate change, pulse width through the output timing
   * - ``+test=ahb_resets``
     - ``rst_n`` (200 ns) and ``hresetn`` (100 ns) asserted in each core cycle
       of a pedestal read and of a pedestal write, each alone, then the word
       read back; after each ``hresetn`` a transfer at the third ``hclk``
       edge, the first after the slave leaves reset (carried out, read of
       ``ID`` or write of ``NOISE`` read back); ``rst_n`` asserted at ten
       points in the two ``hclk`` cycles before a transfer starts (ERROR); a
       transfer started while ``rst_n`` is low and one at the first ``hclk``
       edge after it rises (ERROR); transfers while ``hresetn`` is low and at
       the first and second edge after it rises (zero-wait OKAY), writes of
       ``NOISE``, a pedestal word and a mask word among them, then read back
       unchanged
     - R5, Resets at the interface
   * - ``+test=random_resets +seed=1``, ``+seed=2``
     - random traffic and random accesses (errors, IDLE and BUSY transfers,
       unselected transfers, back-to-back pairs, writes of registers and
       unused table words), then both resets at random times and lengths;
       abandoned writes read back; normal operation checked
     - resets from a random state
   * - ``+test=tables``
     - every averages word set by one pass of the positions at shift 0 in
       each band, then a long train (saturated position) with updates on; 120
       AHB reads and writes of averages, pedestals and mask at random ``hclk``
       phases; a refresh pass with accesses during it, a second start while
       busy; every pedestal word of every lane read back
     - R1, R2, Requests that meet, Pedestal refresh
   * - ``+test=forwarding``
     - saturated position with updates at shifts 1 to 3, so that each word
       is updated at distances 2 and 3; averages read back after updates stop
     - Running-average update, forwarding
   * - ``+test=reset_update``
     - ``rst_n`` at ten phases of the slot frame while every crossing updates
       a known word; the words read back; updates switched on before the
       running state while ``dig_bcr`` is held back
     - R8, R9, update in the cycle before ``rst_n``
   * - ``+test=lock``
     - ``rst_n`` released at twenty phases of the slot frame, on both
       ``bc_clk`` edges, with ``dig_bcr`` before and after the sixth copied
       crossing; ``STATUS`` read after each
     - slot lock, running state
   * - ``+test=bunch``
     - ``dig_bcr`` on consecutive and isolated crossings, then none for one
       orbit, so that the counter wraps at 3,564; part at 5.12 Gb/s
     - bunch counter, bunch-0 marker
   * - ``+test=saturation``
     - large coefficients and gains, pedestals at both ends of their range,
       pulses on all four towers of a lane; fails unless a sum of 508 is seen
     - R14, clamps, noise cut

Measurement of the rate change
------------------------------

``fmt_clk`` is not a port, so a short pulse is found through the outputs: the
output register changes only on ``fmt_clk`` edges, and any change of ``ser_*``
off the ``bc2x_clk`` grid, or between ``bc_clk`` edges at 5.12 Gb/s, fails the
run. A short pulse that does not change the output register is not seen.

Coverage and mutants
--------------------

Line and branch coverage and the mutants are taken over all runs together.
The default arms of the two handshake state machines are excluded, because
their state registers reset to a named code and load only named codes. These
branches stay unreached:

- the arms of the core side of the handshake (``tpp_config``) that drop a
  request in the EXEC, TABLE, ISSUED and REPLY states without a reset. The
  request falls only when the slave sees the core in reset. With ``rst_n`` at
  its 200 ns minimum or longer, the core is still in reset at that point, so
  only a reset shorter than the minimum, whose outcome is undefined, reaches
  them;
- the hold arm of the gain bank, whose gated clock runs only for a reset or a
  gain write while ``scan_en`` is low.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Mutant
     - Why no run fails
   * - ``ahb_rdata`` also loaded at the end of a write
     - read data is checked only in the last data cycle of an OKAY read, since
       AHB-Lite and the interface leave it open in a write
   * - ``scan_clk`` held off the ``bc2x_clk`` test multiplexer
     - shows only in ``scan_mode``, where the switch gates that leg off
   * - ``scan_mode`` held low at the bypass of the ``fmt_clk`` reset
       synchronizer
     - shows only in ``scan_mode``, which no run enters
   * - lane 0 read data selected when the address matches no lane
     - only lanes 6 and 7 match none, and their accesses get ERROR before any
       memory read, so no input shows it
   * - reset lost on the pipeline tags of one lane
     - the tags shift out within eight core cycles of the reset and the reset
       lasts at least twenty, so no reset of legal length shows it

Limits
------

The following is not checked:

- the content of ``ser_word`` while ``ser_valid`` is low, and of AHB read data
  with an ERROR response, in a write or between transfers;
- frames of crossings in flight during a configuration write (those captured
  from nine crossings before the transfer to one after it, and their
  neighbours through the peak finder), during a refresh copy
  of a pedestal word they use, and while the train position depends on a lock
  that the output does not reveal;
- the exact core cycle in which an AHB access, an update or a refresh copy
  lands, which is judged only within its window;
- ``scan_mode``, ``scan_en`` and ``scan_out``, which are held at 0, so the
  synchronizer bypass and the clock gates' test enable are not exercised;
- transfers whose request the core drops without a reset, which only a
  ``rst_n`` shorter than its minimum produces;
- clock pulses that do not change the output register.
