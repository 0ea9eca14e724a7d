Kingaroy-TPP specification
==========================

Kingaroy-TPP is the digital path of a calorimeter trigger preprocessor chip.
It takes 24 towers of 12-bit samples at every bunch crossing from a digitizer,
filters them, subtracts a pedestal that depends on the position in the bunch
train and on the luminosity band, applies a gain, a noise cut and peak-finder
bunch assignment, and sends tower ETs and 2x2 sums to a link serializer at
10.24 Gb/s or 5.12 Gb/s. It also keeps a running average of every filter
output, from which the pedestals are refreshed once per luminosity block.

The block is one flat level, ``kingaroy_tpp``, in sky130 (sky130_fd_sc_hd and
sky130_sram_macros). Ports and registers are listed in the interface
specification (Kingaroy-TPP interface, all sections).

Sizing
------

The sizing parameter is ``LANES``. A lane owns four towers, so the block has
4 x ``LANES`` towers and the digitizer bus is 48 x ``LANES`` bits wide. The
value is set to 6 by the first synthesis, which gave the cell count nearest
the planned 85,000 within the allowed range of 4 to 6 (see the run records).

The planned size was corrected from that synthesis to about 40,000 cells
(39,745 at first synthesis, 39,379 at RTL freeze). A lane came out at about
5,600 cells against the 12,000 of the plan, and 6 is the largest value that
the range allows, so ``LANES`` stays at 6 with no padding and no function cut.
The outline was fixed at RTL freeze as the smallest 4:1 strip that holds the
macro rows (4994.22 x 1248.48 um). Utilization is therefore a listed miss,
because 56% of the free area would need a strip smaller than the macro rows.

The frame layouts below are those of ``LANES`` = 6. Another value needs its
own frame layout and floorplan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Relation
     - Registers
   * - ``bc_clk``
     - 24.950
     - bunch crossing
     - capture, bunch counter, crossing toggle, frame hand-over, switch select
   * - ``core_clk``
     - 9.980
     - 5 periods in 2 ``bc_clk`` periods, rising edges coincide every second crossing
     - lanes, slot sequencer, train position, gather and packing, configuration
   * - ``bc2x_clk``
     - 12.475
     - 2 periods in 1 ``bc_clk`` period, rising edges aligned
     - switch leg only
   * - ``fmt_clk``
     - 12.475 or 24.950
     - ``bc2x_clk`` (10.24 Gb/s) or ``bc_clk`` (5.12 Gb/s) through the switch
     - output stage
   * - ``hclk``
     - 20.000 or longer
     - asynchronous to all
     - AHB-Lite slave
   * - ``scan_clk``
     - 50.000
     - test only
     - every register in shift

``bc_clk``, ``core_clk``, ``bc2x_clk`` and ``fmt_clk`` come from one PLL and are
timed together as related clocks over their common period of 49.900 ns. Data
moves between them only from register to register. There is no path from
``core_clk`` to ``fmt_clk``: each crossing's frame goes from the core to a
``bc_clk`` hand-over register, which the output stage reads.

Every clock enters at the west end and passes a test multiplexer, which selects
``scan_clk`` when ``scan_mode`` is high. The glitchless switch takes the
multiplexed ``bc_clk`` and ``bc2x_clk`` and gives ``fmt_clk``. It has one
enable flop per leg, clocked on the falling edge of that leg and cross-coupled
with the other leg's enable, and gates each leg with a NAND into a NAND that
joins the legs. A leg is enabled only after the other leg's enable has fallen,
and enables change only while their leg is low, so the switch cuts no pulse.
The clock path delays the rising edge more than the falling one, so that the
``fmt_clk`` high phase at 10.24 Gb/s is 6.142 ns at ss at the registers that
the timed simulation watches (6.110 ns over all registers by static timing),
a miss of the requirement that no pulse be narrower than half the
``bc2x_clk`` period (6.2375 ns). The select comes from the rate register in
the core domain through a ``bc_clk`` register. In ``scan_mode`` the switch
is held on its ``bc_clk`` leg. The two enable flops are the only flops outside
the scan chains.

``scan_mode`` is static. It must change only while ``scan_clk`` and the
functional clocks are low. ``rst_n`` and ``hresetn`` must both be asserted
after it falls and before functional operation, and the tables loaded again,
since a shift leaves every register and the tables undefined. When
``scan_mode`` falls, both legs of every test multiplexer are closed for the delay of ``u_scan_mode_inv``, and a clock that
is high at that moment would see an extra falling edge.

The switch takes its ``bc_clk`` leg from a second output NAND of the
``bc_clk`` multiplexer, apart from the one that drives the ``bc_clk`` tree, so
that both legs reach the switch through the same cells and load and
``fmt_clk`` has the same latency at either rate. The ``bc_clk`` enable flop is
clocked from that leg.

The multiplexers and the switch are built of NAND gates in pairs. A
non-inverting gate such as a ``mux2`` or an ``or2`` falls up to 0.3 ns later
than it rises at the slow corner, and every register of the clock would see
that as a longer high phase. In two inverting stages of the same kind the
difference of the first is taken back by the second. The steady high phase at
every register clock pin of ``core_clk`` and ``fmt_clk`` must lie within 0.3 ns
of half the period at every corner.

The kit cells of the clock structure have fixed instance names in
``tpp_clocks``, so that the constraints can name their pins. ``<clock>`` stands
for ``bc``, ``core``, ``bc2x`` and ``hclk``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Function
   * - ``u_scan_mode_inv``
     - ``sky130_fd_sc_hd__inv_2``
     - ``scan_mode`` inverted for the functional legs
   * - ``u_<clock>_tmux_func``
     - ``sky130_fd_sc_hd__nand2_4``
     - test multiplexer, functional leg (A clock port, B ``scan_mode`` inverted)
   * - ``u_<clock>_tmux_scan``
     - ``sky130_fd_sc_hd__nand2_4``
     - test multiplexer, scan leg (A ``scan_clk``, B ``scan_mode``)
   * - ``u_<clock>_tmux``
     - ``sky130_fd_sc_hd__nand2_8``
     - test multiplexer output (A functional leg, B scan leg)
   * - ``u_bc_tmux_leg``
     - ``sky130_fd_sc_hd__nand2_8``
     - second output of the ``bc_clk`` multiplexer, the switch's ``bc_clk``
       leg
   * - ``u_fmt_bc_hold``, ``u_fmt_bc2x_hold``
     - ``sky130_fd_sc_hd__or2_1``, ``sky130_fd_sc_hd__and2b_1``
     - leg enable held on the ``bc_clk`` leg in ``scan_mode``
   * - ``u_fmt_bc_nand``, ``u_fmt_bc2x_nand``
     - ``sky130_fd_sc_hd__nand2_4``
     - switch leg gate (A leg clock, B leg enable)
   * - ``u_fmt_nand``
     - ``sky130_fd_sc_hd__nand2_8``
     - switch output, source of ``fmt_clk``

Every clock gate is ``sky130_fd_sc_hd__sdlclkp`` behind ``tpp_clock_gate``, with
its test enable on ``scan_en``. There is one gate level. Synchronizers are
``tpp_sync`` (two flops) and ``tpp_reset_sync``.

Slot frame
----------

The core works in a frame of five core cycles, which spans two crossings. The
cycle that begins at the core edge coinciding with a ``bc_clk`` edge is slot 0,
and the following cycles are slots 1 to 4. Taking that edge as time 0, the
core edges are at 0, 9.98, 19.96, 29.94 and 39.92 ns and the ``bc_clk`` edges
at 0 and 24.95 ns. Crossing A of a frame is the one captured at the edge at
time 0, and crossing B the one captured at 24.95 ns. "The edge of slot s" is
the core edge at which slot s begins.

The slot sequencer locks to this phase by run length. A ``bc_clk`` register
toggles at every ``bc_clk`` edge, and a core register samples it at every core
edge. The sampled value changes at the edges of slots 1 and 3, and stays equal
for two samples after the coincident edge and for three after the other. After
reset the sequencer waits for a change, then for a run of exactly two equal
samples followed by a change: the cycle that begins with that change is
slot 3, and the counter runs freely from there. The lock does not depend on
the ``bc_clk`` edge on which the toggle first rises, so either release phase
of ``rst_n`` gives the same slots.

.. list-table:: Work in each slot
   :header-rows: 1

   * - Edge of slot
     - 0
     - 1
     - 2
     - 3
     - 4
   * - core copy of the samples loads
     -
     - crossing A
     -
     - crossing B
     -
   * - mask port 1 samples the train-position read
     -
     - crossing A
     -
     - crossing B
     -
   * - position register loads
     - crossing B
     -
     -
     - crossing A
     -
   * - averages and pedestals port 1 sample the update read
     - A0
     - A1
     - B0
     - B1
     - pedestals: AHB read
   * - averages port 0 samples the update write
     - B1
     - AHB read or write, or refresh read
     - A0
     - A1
     - B0
   * - pedestals port 0 samples
     -
     -
     -
     -
     - AHB write or refresh write
   * - mask port 0 samples
     -
     -
     -
     -
     - AHB read or write
   * - gather register written for the hand-over
     -
     - crossing B
     -
     - crossing A
     -

Pairs A0, A1, B0 and B1 are towers 0 and 1, and towers 2 and 3, of each lane
in crossing A and then B. Each port of each memory has at most one use in each
slot. No read meets a write to the same word on the other port in the same
cycle, except the update read two cycles after the write of the same word,
whose data is forwarded.

Processing
----------

The towers of lane i are towers 4i to 4i+3. Tower t's sample is
``dig_sample[12t+11:12t]``, an unsigned 12-bit value. All arithmetic below is
on integers, a shift right of a signed value rounds towards minus infinity,
and "clamp" limits to the given range.

Bunch counter
  The crossing captured with ``dig_bcr`` high has bunch number 0. Every other
  crossing has the previous crossing's number plus one, and 3,563 is followed
  by 0. The counter is 0 while the ``bc_clk`` domain is in reset, so the first
  crossing that it captures after reset has bunch number 1.

Train position
  The filled-bucket mask holds one bit for each bunch number b, bit b[2:0] of
  mask word b[11:3]. Let filled(n) be the mask bit of crossing n's bunch. The
  position is p(n) = 0 if filled(n) and not filled(n-1), and
  p(n) = min(p(n-1) + 1, 63) otherwise. ``rst_n`` clears p and filled(n-1),
  and the recursion steps once for every crossing copied into the core after
  the slot lock.

Filter
  f(n) = c0 x(n) + c1 x(n-1) + c2 x(n-2) + c3 x(n-3) + c4 x(n-4), with the five
  coefficients signed 6-bit values (-32 to 31) common to all towers. The
  output used further is f16(n) = clamp(f(n) >> 3, -32768, 32767).

Pedestal subtraction
  d(n) = f16(n) - P[band, p(n), tower], where P is the 16-bit signed pedestal
  in the pedestal memory. d is exact (18 bits signed).

Gain and noise cut
  e(n) = clamp((d(n) x g) >> 6, 0, 1023), with g the tower's unsigned 8-bit
  gain. If e(n) is below the 10-bit noise threshold, or bit t of
  ``TOWER_MASK`` is 1, e(n) = 0. The mask acts on nothing else: the filter,
  the pedestal subtraction and the running average of a masked tower go on.
  The mask is applied as the ET register of the pair loads, at the edge of
  slot 4 for pair A0 of the frame after the crossing's capture, and at the
  edges of slots 0, 1 and 2 of the frame after that for A1, B0 and B1, with
  the value that ``TOWER_MASK`` holds before that edge. ``TOWER_MASK`` was
  added in release 1.4 by ECO.

Peak finder
  The peak-assigned ET of crossing n is E(n) = e(n) if e(n) > e(n-1) and
  e(n) >= e(n+1), and 0 otherwise. A masked crossing counts as e = 0 in the
  test of its neighbours. It is known once crossing n+1 has been
  processed. Its state has no reset. It is defined in the running state,
  since the crossings before the first valid one have been processed.

Running average
  While updates are enabled (``CONTROL.update_enable``) and the crossing is
  valid, the average of the tower at [band, p(n)] becomes
  A' = clamp(A + ((f16(n) - A) >> s), -32768, 32767), with s the 4-bit
  averaging shift. The averages memory and the pedestal memory of each lane
  have the same layout.

Sums and hit map
  ET7(t) = min(E(t), 127) is the 7-bit ET of tower t. Sum i is the sum of
  ET7 over lane i's four towers, at most 508, in 9 bits. Hit bit t is 1 when
  E(t) is not 0.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Per
     - Word address
     - Word
   * - averages
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - lane
     - {band[1:0], position[5:0], pair}
     - tower 2*pair in bits 15:0, tower 2*pair+1 in bits 31:16
   * - pedestals
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - lane
     - as averages
     - as averages
   * - mask
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - block
     - {0, bunch[11:3]}
     - bunch[2:0] selects the bit

Each macro sits behind ``tpp_sram_512x32`` or ``tpp_sram_1024x8``, whose two
clock gates (``u_port0_gate``, ``u_port1_gate``) take ``core_clk`` and give the
clock of one port each. A gate's enable is the port's select, the same signal
that drives its ``csb`` low, so a port is clocked at the edges at which it is
selected, and at the edge after each write on port 0 and each read on port 1,
at which it samples ``csb`` high. A macro port whose clock stays low after an
access keeps the word line of that access on, so a port 1 read of a word that
port 0 is still writing, or a port 0 write into a row that port 1 is still
reading, would meet the other access. No port is clocked at any other edge. The
macro samples its inputs at a rising edge and gives read data after the
following falling edge, so the read register next to the port takes it at the
next rising edge. Port 0 is read-write and port 1 reads.
The band takes address bits 8 and 7, which lie on the bottom edge of the
512x32 macro, because it changes only between luminosity blocks.

.. list-table:: Edges at which each memory port is clocked, in ``func10g`` and ``func5g``
   :header-rows: 1

   * - Port
     - Edges of slot
     - Selected when
   * - averages port 0
     - 0, 2, 3, 4 and 1
     - update write of a pair (updates enabled, crossing valid); in slot 1 an
       AHB read or write of the averages, a refresh read, or the edge after
       the write of slot 0
   * - averages port 1
     - 0 to 3 and 4
     - update read of a pair (updates enabled, crossing valid), except a read
       whose data is forwarded, and the edge after a read
   * - pedestals port 0
     - 4 and 0
     - AHB write of the pedestals or refresh write, and the edge after it
   * - pedestals port 1
     - 0 to 3 and 4
     - pedestal read of every pair after the slot lock; in slot 4 an AHB read
       or the edge after the read of slot 3
   * - mask port 0
     - 4 and 0
     - AHB read or write of the mask, and the edge after a write
   * - mask port 1
     - 1 and 3, 2 and 4
     - train-position read after the slot lock, and the edge after it

No port is clocked before the slot lock, since the AHB table accesses and the
refresh wait for it too. The rates differ only in the output stage, so
``func5g`` clocks the ports as ``func10g`` does. In scan shift (``scan_en``
high) the test enable opens every gate, and every port is clocked at each
``scan_clk`` edge through the same test multiplexer as the registers. In scan
capture the gates follow their selects.

Running-average update
~~~~~~~~~~~~~~~~~~~~~~

The update of a pair read at edge t is written at edge t+2. The lane's address
register loads at edge t-1, the macro samples it at edge t, and the read
register takes the data at edge t+1, with only a forwarding multiplexer in
front. The new averages are computed in cycle t+1 from the read register and
the filter output, and presented to port 0, which samples them at edge t+2.
A copy of the written word is registered at edge t+2.

With a saturated position, a word is read again two or three cycles later
(A0 then B0, A1 then B1, B0 then the next A0, B1 then the next A1). At
distance 2 the read at edge t+2 meets the write of the same word, and the read
register takes the registered copy of the written word instead of the macro's
output. At distance 3 the macro already holds the written word.

Pedestal refresh
~~~~~~~~~~~~~~~~

A write of 1 to ``REFRESH.start`` copies every averages word of every lane to
the pedestal word of the same address, starting at address 0. One word is
copied in each frame in which no AHB access to the averages takes slot 1 and
none to the pedestals takes slot 4: it is read on averages port 0 at the edge
of slot 1 and written on pedestals port 0 at the edge of slot 4 of the same
frame. An AHB access takes the slot, and that refresh step waits for the next
frame. A pass takes 512
frames (1,024 crossings) without AHB traffic. ``REFRESH.busy`` is high from the
write until the last word is written. ``rst_n`` ends a pass; the words written
stay, the one written at the edge at which the reset acts included.

Output frames
-------------

At 10.24 Gb/s a crossing's frame is two 112-bit words, word 0 then word 1, on
consecutive ``fmt_clk`` edges. At 5.12 Gb/s it is one word. ``ser_first`` is
high with the first word of each crossing, and ``ser_valid`` with every word of
a valid crossing. The content of ``ser_word`` and ``ser_first`` while
``ser_valid`` is low is not specified.

.. list-table:: 10.24 Gb/s frame
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 7t+6 : 7t, t = 0 to 15
     - ET7 of tower t
   * - 1
     - 7(t-16)+6 : 7(t-16), t = 16 to 23
     - ET7 of tower t
   * - 1
     - 56+9i+8 : 56+9i, i = 0 to 5
     - sum i
   * - 1
     - 110
     - bunch-0 marker
   * - 1
     - 111
     - parity, the XOR of the other 223 bits of the frame

.. list-table:: 5.12 Gb/s frame
   :header-rows: 1

   * - Bits
     - Field
   * - 9i+8 : 9i, i = 0 to 5
     - sum i
   * - 54+t, t = 0 to 23
     - hit bit of tower t
   * - 78
     - bunch-0 marker
   * - 79
     - parity, the XOR of bits 78 to 0
   * - 111 : 80
     - 0

The bunch-0 marker is high in the frame of the crossing whose bunch number is
0.

Latency
~~~~~~~

The sample captured at a ``bc_clk`` edge reaches ``ser_word`` as the first word
of its frame at the ``fmt_clk`` edge 9 ``bc_clk`` periods later (224.55 ns), in
both rate modes. The stages are: capture at the pins; core copy at the next
edge of slot 1 or 3; filter (5 cycles); update read and pedestal subtraction;
gain, clamp and noise cut; peak assignment, which waits for the next crossing;
gather along the strip, sums and packing into the gather register; hand-over
register at the ``bc_clk`` edge 8 periods after capture; output register at the
next ``bc_clk`` edge. At 10.24 Gb/s word 1 follows at the middle ``fmt_clk``
edge.

Rate change
~~~~~~~~~~~

The rate is ``CONTROL.rate`` (0 for 10.24 Gb/s, 1 for 5.12 Gb/s). A write that
changes it starts a sequence. Frames handed over from the first ``bc_clk`` edge
after the write are invalid. When the output register has shown an invalid
word at a crossing boundary, the select register of the switch takes the new
rate. The switch stops the old leg at its next falling edge and starts the new
one at the new leg's first falling edge after that, so the first ``fmt_clk``
edge on the new leg coincides with a ``bc_clk`` edge. The output stage then
needs one ``bc_clk`` period on the new clock to find the word phase, and
``ser_valid`` returns with the first word of a crossing, packed in the new
format and with its normal latency. ``ser_valid`` goes low at most two
crossings after the end of the AHB write, and returns at most four crossings
after it. The switch cuts no ``fmt_clk`` pulse; the shortest high phase is the
steady one at 10.24 Gb/s, 6.110 ns at ss over all registers (6.142 ns at those
that the timed simulation watches), which misses the 6.2375 ns of half the
faster period (Clocks).

Resets
------

``rst_n`` resets the ``bc_clk``, ``core_clk`` and ``fmt_clk`` domains. Each of
these domains takes ``rst_n`` through a two-flop synchronizer, and every
register of the domain that has a reset uses the synchronizer's output as a
synchronous reset. Assertion and release are therefore both synchronous to
the domain's clock, so an asynchronous ``rst_n`` never changes an SRAM input, a
register that feeds one, or a switch enable near a clock edge. The switch
enables take the reset on their own falling edges and then select the
10.24 Gb/s leg. ``hresetn`` resets the ``hclk`` domain alone, asynchronously on
assertion and through a synchronizer on release. In ``scan_mode`` every
synchronizer is bypassed and the resets come from the pins.

Data registers without a control function, such as the sample history and the
pipeline data, have no reset. The memories keep their contents through either
reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - 200 ns (8 ``bc_clk`` periods)
     - configuration registers, slot lock, running state, bunch counter,
       train position, frame and output state, the core side of the AHB
       handshake
     - memories, the ``hclk`` domain
   * - ``hresetn``
     - 100 ns (5 ``hclk`` periods)
     - AHB slave, the ``hclk`` side of the handshake; a synchronized copy
       clears the core side
     - configuration registers, everything in the PLL domains

A reset shorter than its minimum leaves the state undefined.

While ``rst_n`` is asserted, samples on the digitizer bus are dropped,
``ser_valid`` is low from the third ``fmt_clk`` edge after ``rst_n`` falls, and
an AHB access to the block gets an ERROR response. While ``hresetn`` is
asserted the AHB slave ignores the bus, and a request that it had raised and
the core had not yet carried out is dropped. The core can still carry out a
write up to the third ``core_clk`` edge after ``hresetn`` falls; later it is
dropped.

Running state
~~~~~~~~~~~~~

After ``rst_n`` the core enters the running state when the slot counter has
locked (which needs the ``bc_clk`` domain out of reset), five crossings have
then filled the filter history, and a copied crossing shows that a crossing
with ``dig_bcr`` high has been captured since reset. Counting the crossings
copied after the lock from 1, the first valid crossing is the sixth, or the
first later one whose copy shows that a crossing with ``dig_bcr`` high has been
captured since reset (that crossing or an earlier one). Every crossing after
the first valid one is valid.
Before it no average is updated and ``ser_valid`` stays low.
The running state ends only with ``rst_n``.

Derived sizes and margins
-------------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - towers, bus width
     - 24, 288 bits
     - 4 x ``LANES``, 48 x ``LANES``
   * - lane throughput
     - 4 towers a crossing
     - 2 towers a cycle in 4 of 5 cycles, 8 towers in 2 crossings
   * - frame at 10.24 Gb/s
     - 224 bits
     - 24 x 7 + 6 x 9 + 1 + 1
   * - largest sum
     - 508
     - 4 x 127, 9 bits
   * - latency
     - 9 crossings
     - limit 12
   * - tightest ``bc_clk`` to ``core_clk`` pair
     - 4.990 ns
     - 24.950 to 29.940
   * - tightest ``core_clk`` to ``bc_clk`` pair
     - 4.990 ns
     - 19.960 to 24.950
   * - ``bc_clk`` to ``fmt_clk`` at 10.24 Gb/s
     - 12.475 ns
     - 0 to 12.475
   * - half-cycle read of an SRAM at ss
     - 1.06 ns planned
     - twice the typical view's 0.53 ns
   * - clock insertion target
     - 4.0 ns at ss
     - mux and switch 0.5, spine 2.3, local tree 1.2; limit 4.5
   * - skew within a domain and at the capture and hand-over registers
     - 0.6 ns at most
     - common insertion target
   * - refresh pass
     - 512 frames, 25.5 us
     - one word a frame
