Kingaroy-TPP verification
=========================

The block is verified by one self-checking testbench, ``tpp_tb``, built with
Verilator from the RTL, the kit cell models and behavioural models of the two
SRAM macros (``tb/tpp_sram_models.sv``). The testbench compares the design against a reference model
written from the specification (Kingaroy-TPP specification and Kingaroy-TPP
interface), not from the RTL. Every run starts both resets at time 0 and judges
no output before they have acted, so a run also passes from a random or
all-ones start state.

Testbench
---------

The clocks run at their own periods with rising edges of ``core_clk``,
``bc_clk`` and ``bc2x_clk`` aligned every 49.9 ns. ``hclk`` runs at 20 ns with
a phase taken from the seed, so over 9.98 us its edges pass through 499
positions in the slot frame. ``scan_en`` and ``scan_in`` are 0 throughout.
``scan_mode`` is 0 and ``scan_clk`` stopped low, except in the scan-mode phase
at the end of ``+test=ahb_resets``, where ``scan_clk`` runs at 50 ns. A
watchdog ends every run after 3 ms of simulated time.

The bench draws its stimulus from the simulator's random stream, seeded with
``+seed`` at the start of the run. The memory models draw their initial
contents and the invalid read data after each clock edge from random streams
of their own, seeded from ``+seed`` and the instance's name from the lane or
train name down, which the RTL and the netlists share. How often the memory
clocks run therefore does not move the bench's stream: one seed drives the
same transfers, samples and resets on the RTL and on every netlist. Each run
prints a digest of that stimulus (every crossing driven, every AHB transfer
started and every reset edge, with their times) in its last summary line.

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

The first copied crossing ``c`` is derived from the release of ``rst_n``
through the synchronizers of both domains (Kingaroy-TPP specification,
Resets and Slot frame). The ``bc_clk`` synchronizer takes the release at the
first ``bc_clk`` edge after it, edge ``nb``; its output rises at ``nb + 1``, so
the toggle first rises at edge ``nb + 2``. The core samples it at its next
edge, and an edge that coincides with a ``bc_clk`` edge still samples the old
value; the core's synchronizer has released the sequencer two core edges
after the release, before any change can be sampled. If the toggle rises at
the edge of slot 0 of a frame, the sampled value changes at slots 1 and 3
and the sequencer locks at slot 3; if it rises at the ``bc_clk`` edge in the
middle of the frame before, the first run is three samples long and the lock
is again at slot 3 of that frame. So the lock is at slot 3 of the first frame
that starts at or after the rise, and ``c`` is crossing A of the next frame.
A release on a ``bc_clk`` edge may be taken at that edge or the next, and
then both values of ``c`` are kept. The first valid crossing ``V`` is taken
from ``ser_valid`` and checked against the rule of the running state: with
``b`` the first crossing captured with ``dig_bcr`` high since reset,
``V = max(c + 5, b)``; when ``V > b`` it must be ``c + 5`` exactly. The train
position is computed from ``c`` on. Frames whose pedestal, position or
configuration is not settled are skipped and counted.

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
     - high and low in every ``hclk`` cycle in which no transfer is in its
       data phase, and from the second ``hclk`` edge of ``hresetn`` on while
       it is low, as AHB-Lite requires of a slave in reset; the two-cycle
       ERROR, OKAY or ERROR as the interface requires, a zero-wait OKAY for a
       transfer that the slave ignores after ``hresetn``, at most 400 wait
       states
   * - ``ahb_rdata``
     - every OKAY read against the model, for all registers and tables; every
       change, at whatever time it falls, only inside the data phase of a
       read that can have crossed into the core: one that the slave does not
       ignore after ``hresetn``, of size 2 and aligned, not started while the
       core is in reset and not answered with an ERROR without wait states.
       The data phase runs from the edge that takes the address phase to the
       edge that ends the transfer, both excluded. If ``hresetn`` falls inside
       it, ``ahb_rdata`` holds from that instant the value it shows then (the
       word loaded at an earlier edge, or the value before), as the interface
       requires; a change at the same instant is allowed only at an ``hclk``
       edge. Each change is recorded with its time and judged once the
       transfer around it has ended, against the start and end times and the
       ``hresetn`` falls that the master records, so that no flag set or
       cleared at the same edge decides the verdict
   * - memory rows
     - in every memory model, from 150 ns on: a port 0 write into a row that
       port 1 holds open after a read at an earlier edge, and a port 1 read of
       a row that port 0 holds open after a write at an earlier edge. A port
       whose clock stops after a selected edge keeps that row open until its
       next rising edge (Kingaroy-TPP specification, Memories); a row is four
       words of a 512x32 macro and eight of a 1024x8 macro, the width of
       their column multiplexers. A read of a row that the other port holds
       open after a read is counted in the last summary line, not failed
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
     - reads at the edges of the register map (0x24, 0x28, 0x3C, 0x9C, 0xA0,
       0xFC, 0x100) and writes of ``ID``, ``STATUS``, 0xA0 and 0xFC; then
       ``rst_n`` (200 ns) and ``hresetn`` (100 ns) asserted in each core cycle
       of a pedestal read and of a pedestal write, each alone, then the word
       read back; after each ``hresetn`` a transfer at the third ``hclk``
       edge, the first after the slave leaves reset (carried out, read of
       ``ID`` or write of ``NOISE`` read back); ``rst_n`` asserted at ten
       points in the two ``hclk`` cycles before a transfer starts (ERROR); a
       transfer started while ``rst_n`` is low and one at the first ``hclk``
       edge after it rises (ERROR); transfers while ``hresetn`` is low and at
       the first and second edge after it rises (zero-wait OKAY), writes of
       ``NOISE``, a pedestal word and a mask word among them, then read back
       unchanged; then ``scan_mode`` (below)
     - R5, Resets at the interface, the reset synchronizer bypass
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
       is updated at distances 2 and 3; averages read back after updates stop;
       then, in band 3 with shift 1, samples raised so that every tower's
       average lies at 8,192 or more (bit 13 of each half of the word set in
       every forwarded copy), and those averages read back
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
       pulses on all four towers of a lane; fails unless a sum of 508 is seen;
       then coefficients of 31 with every pedestal set so that the gain
       product sits in range, and then just above :math:`2^k` before the
       clamp, for k = 11 to 17
     - R14, clamps, noise cut

The scan-mode phase starts from the running state at 10.24 Gb/s. The bench
stops its model and output monitors, raises ``scan_mode`` 1 ns before a common
rising edge, while ``core_clk``, ``bc_clk``, ``bc2x_clk`` and ``scan_clk`` are
low, so that no tree sees a rising edge, and then starts ``scan_clk``. Every tree then runs on
``scan_clk`` and every reset comes from its pin (Kingaroy-TPP specification,
Clocks and Resets). The phase checks, at each ``scan_clk`` falling edge:

- ``ser_valid`` high before ``rst_n`` falls, low at the first ``scan_clk``
  edge after it falls, through the bypass of the ``fmt_clk`` synchronizer,
  and low while ``rst_n`` is low;
- ``ahb_readyout`` high and ``ahb_resp`` low while ``hresetn`` is low; a
  transfer of size 0 at the first ``scan_clk`` edge after ``hresetn`` rises
  gets the two-cycle ERROR, so the slave has left reset at the pin and does
  not ignore it;
- a read of ``ID`` at the third ``scan_clk`` edge after ``rst_n`` rises gets
  wait states and OKAY with the identifier: the core has left reset at the pin
  and the slave sees it through its two-flop handshake synchronizer;
- ``ahb_rdata`` unchanged from the start of the phase until that read.

The phase stays in ``scan_mode`` to the end of the run.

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

Over all runs, coverage reaches 98.49 % of lines and 97.76 % of branches
(run t17 on the RTL of release 1.2 with the testbench of release 1.2.1; the
same figures as with the testbench of release 1.2). On the same RTL the default draw of the
mutants catches 28 of 30 and 19 of 20 in control logic, and ``--seed 2``
30 of 30 and 20 of 20 (run t17). With the testbench of release 1.2 the
default draw caught 27 of 30 and 19 of 20 (run s08); on the RTL of release
1.1, ``--seed 2`` caught 29 of 30. On the RTL of release 1.3, whose clock
entry changes the draw, the default draw catches 29 of 30 and 19 of 20, and
coverage stays at 98.49 % and 97.76 % (run s14). The table lists each mutant
that has survived a draw and what answers it.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Mutant
     - Answer
   * - ``ahb_rdata`` also loaded at the end of a write
     - caught by the check of ``ahb_rdata`` in every ``hclk`` cycle
   * - ``scan_mode`` held low at the bypass of the ``fmt_clk`` reset
       synchronizer
     - caught by the scan-mode phase: ``ser_valid`` stays high at the first
       ``scan_clk`` edge after ``rst_n`` falls
   * - the clamp of a tower's ET blind to bit 17 of the gain product
     - caught by the pedestal sweep of ``+test=saturation``, which puts the
       product just above :math:`2^{17}`
   * - bit 1 of coefficient c4 stuck at 0 in one tower
     - caught by the same sweep: the tower's pedestal no longer hides its
       output while c4 is 31
   * - ``STATUS`` not read-only
     - caught by the write of ``STATUS`` in ``+test=ahb_resets``
   * - register indices above the last gain taken as gains
     - caught by the reads and writes of 0xA0 and 0xFC in
       ``+test=ahb_resets``
   * - ``scan_clk`` held off the ``bc2x_clk`` test multiplexer
     - none: while ``scan_mode`` is high, the multiplexed ``bc2x_clk`` clocks
       only the enable flop of its switch leg, whose output the hold gates
       mask, so no other register changes. The enables differ only after
       ``scan_mode`` falls, which the interface makes static, and then only
       for two ``bc_clk`` periods; with ``rst_n`` held low over that change,
       only ``ser_word`` can differ, which is not specified while
       ``ser_valid`` is low
   * - lane 0 read data selected when the address matches no lane
     - none: only lanes 6 and 7 of the averages and 6 to 15 of the pedestals
       match none, and the core answers those with ERROR from the register
       path, so lane read data reaches the reply only for lanes 0 to 5. The
       address cannot change under a request: the slave loads it only at the
       start of a transfer, and after ``hresetn`` not before its third
       ``hclk`` edge, by when the core has dropped the withdrawn request
   * - reset lost on the pipeline tags of one lane
     - none: in reset the slot lock is cleared, so the tags shift in inactive
       entries, and in a reset of legal length all entries are inactive
       before it ends. Active entries in the first cycles of the reset only
       clock the peak finder's candidate registers, which the first two
       crossings of each pair after the lock overwrite, and those crossings
       precede the first valid crossing ``V``; the pair tag of an inactive
       entry selects only data that nothing uses
   * - the slot lock taken at the first change of the sampled toggle after
       reset, without the run of two
     - caught by ``+test=lock``: the model derives the first copy from the
       release time through the synchronizers of both domains (Reference
       model), and the first valid crossing comes two crossings early
       (``--seed 2`` draw, run t17; it survived that draw on the RTL of
       release 1.1, when the model accepted every first copy in the twelve
       crossings after ``rst_n`` rises)
   * - bit 29 of the forwarded copy of the written averages word
       (``written_word``) stuck at 0 in lane 2
     - caught by ``+test=forwarding``, whose band-3 round keeps every
       tower's average at 8,192 or more through the forwarded updates and
       reads the averages back (default draw, run t17). With the testbench of
       release 1.2 it survived in run s08 and was caught in other runs of the
       same draw, because the memory models then drew from the bench's random
       stream and moved the stimulus
   * - ``pk_valid`` of one lane held high after reset
     - none: the extra loads of the formatter's pair registers fall in the
       inactive slot, whose pair tag matches the last active entry, so they
       load the same value again; before the lock they load only the frames
       of crossings before ``V``

Bad inputs of the testbench
---------------------------

``make bench_bad`` (``tests/cases/bench/cases.py``) runs the testbench on
copies of the RTL with one fault each, and on the unchanged RTL with the same
tests. It passes only where each faulty copy fails with the message of the
check named below and the unchanged RTL passes; an edit that does not apply,
or a run without a verdict, fails it. CI runs it.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Test
     - Check that fails
   * - ``rdata_idle``
     - ``ahb_rdata`` counts up in every idle cycle of the slave
     - ``lock``
     - ``ahb_rdata`` changed outside the data phase of a read
   * - ``rdata_hreset``
     - ``ahb_rdata`` flips bits when ``hresetn`` falls, so after a fall in a
       read's data phase it shows neither the word it held nor a loaded one
     - ``ahb_resets``
     - ``ahb_rdata`` changed after ``hresetn`` fell in the data phase of a
       read
   * - ``open_row_m1``
     - port 0 of every memory is not clocked at the edge after a write
       (Kingaroy-TPP design review, M1)
     - ``workload``
     - memory rows: a port 1 read of a row that port 0 is still writing
   * - ``open_row_m2``
     - port 1 of every memory is not clocked at the edge after a read
       (design review, M2)
     - ``workload``
     - memory rows: a port 0 write into a row that port 1 holds open
   * - ``lock_first_change``
     - the slot lock taken at the first change of the sampled toggle
       (``run_length`` compared with 0 instead of 2)
     - ``lock``
     - first valid crossing against the first copy derived from the release
   * - ``forward_bit29_lane2``
     - bit 29 of lane 2's registered copy of the written averages word stuck
       at 0
     - ``forwarding``
     - a read of lane 2's averages in band 3
   * - ``tower_mask_lane3``
     - lane 3 takes a mask of zero, so its towers are never masked
       (patched copy of the tower mask ECO)
     - ``lock`` then ``tower_mask``
     - ``tower 12: 0 peaks hidden by the mask``
   * - ``tower_mask_bit23_rst``
     - bit 23 of ``TOWER_MASK`` keeps a written 1 through ``rst_n`` (patched
       copy)
     - ``lock`` then ``tower_mask``
     - ``TOWER_MASK read 0x00800000 after rst_n``
   * - ``tower_mask_pairs_swapped``
     - each pair of a lane takes the mask bits of the other pair (patched
       copy)
     - ``lock`` then ``tower_mask``
     - a masked tower that carries an ET in a frame (``want 0 (masked)``)

The last three cases edit the patched copy of the tower mask ECO
(``make eco_source``), whose unchanged RTL must pass the same run; a missing
copy fails them. The case of swapped pairs is caught by the frame check
alone: its failure text stands in the indented lines under the frame's
failure, and the end-of-test count of hidden peaks would likely pass, since
each tower is still hidden by its partner pair's bit. The lane 3 case relies
on the model printing its first 40 failures; 30 frame failures come before
the count of hidden peaks in that run.

The read-data check of release 1.2 compared ``ahb_rdata`` at each falling
``hclk`` edge with flags that the AHB master clears at the same edge when
``hresetn`` has fallen, so its verdict followed the order in which the
simulator ran the two processes. On the layout of release 1.2, that bench
fails ``+test=random_resets +seed=2`` on the final netlist from the second
random start, as the sign-off run s08 did, and 23 of 270 runs of seeds 1 to
30 (the RTL and the synthesized and final netlists from each start). With the
check of release 1.2.1, all 270 pass, and every seed gives one stimulus
digest on every build and start (``scripts/bench_seeds.py``, run t17).

Releases 1.4 and 1.4.1: the tower mask
--------------------------------------

The testbench of releases 1.4 and 1.4.1 is that of 1.3 with the patch of the
tower mask ECO (``eco/tower_mask.patch``, Kingaroy-TPP tower mask ECO), which make
applies to a copy under ``build/eco/src``. ``tb/`` itself stays as it was
locked.

The reference model holds ``TOWER_MASK`` in its configuration record, with
the register rules of the interface (bits 23:0, higher bits read 0, cleared
by ``rst_n``, kept through ``hresetn``). A masked tower's e(n) is 0; filter,
pedestals and averages are computed as before. Around a mask write the model
accepts, for each tower, the old or the new value for the crossings from one
before the write starts to nine after it ends, keeping the order of writes
(old before new), and it checks each lane's ET7 values, hit bits and sum
against one choice for every tower before it compares the whole frame. It
counts the peaks that a mask hid, those shown again after it was cleared, and
those that a change made between a crossing and its peak decision.

The new directed test ``tower_mask`` reads the reset value, masks each tower
alone for 16 crossings under a regular pulse on every tower, masks all towers
and then none, writes the mask 12 times at random at 5.12 Gb/s, starts the
averages of masked towers from 0 with updates on and requires them to move,
reads back 0xFFFFFFFF as 0x00FFFFFF and 0xA5123456 as 0x00123456, and checks
that the value is kept through ``hresetn`` and is 0 after ``rst_n``. It
passes only if every tower had a peak hidden and shown again, and at least
one peak was made by clearing the mask between a crossing and its peak
decision. The sign-off command allows twelve runs, so the test runs in the
run of ``lock``, after it (``+test=lock +then=tower_mask``): the second test
starts from a full reset of both domains, a new model and the memories'
power-up contents, and the run passes only if both do. ``workload`` writes
the mask four times at random, so that the power figure includes it. The
random unmapped addresses of ``ahb_resets`` and ``random_resets`` start at
0x002C, since 0x0028 is now a register, and ``ahb_resets`` reads 0x002C at
the edge of the map.

Bad inputs of the patched RTL are cases of ``make bench_bad`` (Bad inputs of
the testbench): the mask ignored in lane 3, bit 23 kept through ``rst_n``, and
the pairs taking each other's bits each fail the combined run.

On the patched RTL all twelve runs pass, coverage reaches 98.51 % of lines
and 97.83 % of branches, and the default draw of the mutants catches 29 of 30
and 19 of 20 in control logic, with the same two survivors as on 1.3 (lane 0
read data selected when the address matches no lane, and the reset lost on
the pipeline tags of one lane, both in the table above) (run e02). The gate simulation of every run passes on the
patched synthesis and on the ECO's final netlist (24 of 24, e02). Seeds 1 to
30 of ``random_resets`` pass on the RTL and on the synthesized and final
netlists, from all four starts, both for the layout of r34 (270 runs, on the
builds of s16) and for the ECO's (270 runs, on the builds of e02), each seed
with one stimulus digest on every build and start
(``scripts/bench_seeds.py``). On the smaller ECO of 1.4.1 (run e13) the same
figures hold: coverage 98.51 % and 97.83 %, mutants 29 of 30 and 19 of 20,
gate simulation 24 of 24 on the patched synthesis and the final netlist, the
four-state reset simulation of the final netlist passes (``make
eco_checks``), and seeds 1 to 30 pass on the RTL, synthesized and final
netlists from all four starts (270 runs, seed 1's digest c515f2aac33f500f as
on e02).

Not checked: the exact crossing at which a write reaches each tower (the
window above accepts either value; 425 of 963 frames of the combined run
were checked that way); the case of e(n-1) masked and e(n) not is required
only by count; the mask is not exercised after the ``rst_n`` check, since the
gains are then 0.

Limits
------

The following is not checked:

- the content of ``ser_word`` while ``ser_valid`` is low, and the value of AHB
  read data in a read that the core answers with ERROR;
- frames of crossings in flight during a configuration write (those captured
  from nine crossings before the transfer to one after it, and their
  neighbours through the peak finder), during a refresh copy
  of a pedestal word they use, and, after a release of ``rst_n`` on a
  ``bc_clk`` edge, while the train position depends on which of the two
  possible first copies the lock took;
- the exact core cycle in which an AHB access, an update or a refresh copy
  lands, which is judged only within its window;
- ``scan_en`` and ``scan_out``: ``scan_en`` is held at 0, so the clock gates'
  test enable and the shift are not exercised, and ``scan_out`` is low in the
  RTL;
- the frame output in ``scan_mode``, and leaving ``scan_mode``, which the
  interface makes static;
- transfers whose request the core drops without a reset, which only a
  ``rst_n`` shorter than its minimum produces;
- clock pulses that do not change the output register;
- a memory read of a row that the other port holds open after a read: both
  ports only read, as they do at every edge that they share, and the
  specification names only accesses that meet a write (Kingaroy-TPP
  specification, Memories). Port 0 is not clocked after a read, so an AHB or
  refresh read on port 0 of the averages or the mask leaves its row open
  until the port's next access, and port 1 reads such rows: the last summary
  line counts them (36 in ``+test=reset_update`` and 252 in ``+test=tables``
  on the RTL of release 1.2, none in the other runs);
- the timing of a memory access within its clock cycle: the models act at
  clock edges and the row check judges whole cycles;
- ``STATUS.locked`` high before the slot lock: the model fails a read that
  shows it, but an AHB transfer that is carried out after ``rst_n`` rises
  reaches the core only after the lock, so the check cannot fail. With
  ``STATUS.locked`` held at 1 in a copy of the RTL, ``lock``, ``ahb_resets``
  and ``random_resets`` with seeds 1 and 2 all passed (run t17).
