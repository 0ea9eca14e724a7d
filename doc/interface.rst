Kingaroy-TPP interface
======================

The block has four interfaces: the digitizer bus on the north edge, the
serializer bus on the south edge, and the AHB-Lite slave, clocks, resets and
test ports on the west edge. The east edge has no pins. The widths below are
those of ``LANES`` = 6.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``bc_clk``
     - in
     - 1
     -
     - bunch-crossing clock, 40.08 MHz
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 100.2 MHz
   * - ``bc2x_clk``
     - in
     - 1
     -
     - output clock for 10.24 Gb/s, 80.16 MHz
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 50 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     - shift clock, 20 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - reset of the PLL domains, active low
   * - ``hresetn``
     - in
     - 1
     - asynchronous
     - reset of the AHB domain, active low
   * - ``dig_sample``
     - in
     - 288
     - ``bc_clk``
     - tower t in bits 12t+11 to 12t, unsigned
   * - ``dig_bcr``
     - in
     - 1
     - ``bc_clk``
     - bunch-counter reset, high with the sample of bunch 0
   * - ``ser_word``
     - out
     - 112
     - ``fmt_clk``
     - output word
   * - ``ser_valid``
     - out
     - 1
     - ``fmt_clk``
     - the word belongs to a valid crossing
   * - ``ser_first``
     - out
     - 1
     - ``fmt_clk``
     - the word is the first of its crossing
   * - ``ahb_sel``
     - in
     - 1
     - ``hclk``
     - HSEL
   * - ``ahb_addr``
     - in
     - 16
     - ``hclk``
     - HADDR
   * - ``ahb_trans``
     - in
     - 2
     - ``hclk``
     - HTRANS
   * - ``ahb_write``
     - in
     - 1
     - ``hclk``
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - ``hclk``
     - HSIZE
   * - ``ahb_wdata``
     - in
     - 32
     - ``hclk``
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - ``hclk``
     - HREADY
   * - ``ahb_rdata``
     - out
     - 32
     - ``hclk``
     - HRDATA
   * - ``ahb_readyout``
     - out
     - 1
     - ``hclk``
     - HREADYOUT
   * - ``ahb_resp``
     - out
     - 1
     - ``hclk``
     - HRESP (0 OKAY, 1 ERROR)
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode (``scan_clk`` on every tree, synchronizers bypassed), changed only while every clock is low
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - chain outputs; low in the RTL, the chains are stitched in the layout

The digitizer launches ``dig_sample`` and ``dig_bcr`` from ``bc_clk`` and they
arrive at most 10.0 ns after the clock at the block's registers. The serializer
samples ``ser_word``, ``ser_valid`` and ``ser_first`` on ``fmt_clk`` and needs
them 5.6 ns (10.24 Gb/s) or 11.2 ns (5.12 Gb/s) before its edge. AHB inputs
arrive and outputs are needed within 10 ns of ``hclk``.

AHB-Lite slave
--------------

The slave accepts 32-bit transfers (``ahb_size`` = 2) to word-aligned addresses.
A transfer starts when ``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` are high
at an ``hclk`` edge. Every transfer inserts wait states while it crosses into the
core domain and back, typically 8 to 16 ``hclk`` cycles. Transfers are carried
out one at a time, in order.

An ERROR response takes the two cycles of AHB-Lite: ``ahb_resp`` high with
``ahb_readyout`` low, then both high. A transfer gets ERROR when:

- ``ahb_size`` is not 2, or ``ahb_addr[1:0]`` is not 0;
- the address is not in the map below;
- it writes a read-only register or the averages while ``CONTROL.update_enable``
  is 1;
- the core domain is in reset when the transfer starts, or enters it before the
  transfer completes. The request is then withdrawn before the response, so
  nothing is carried out later.

An ERROR transfer changes nothing. Read data of an ERROR transfer is not
specified. ``ahb_rdata`` changes only during the data phase of a read that
has crossed into the core, and holds through writes, idle cycles, ERROR
responses for the size, the alignment or a core in reset, and resets of either
domain. If ``hresetn`` falls during the data
phase of a read, ``ahb_rdata`` keeps from that moment the value it shows
then: the word loaded at an earlier edge of the data phase, or the value
before it. ``IDLE`` and ``BUSY`` transfers get a zero-wait OKAY.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x0000
     - ``ID``
     - read
     - 0x4B540000 + ``LANES``
     - block identifier and lane count
   * - 0x0004
     - ``CONTROL``
     - read, write
     - 0
     - bit 0 ``rate`` (0: 10.24 Gb/s, 1: 5.12 Gb/s), bit 1 ``update_enable``,
       bits 3:2 ``band``, bits 7:4 ``avg_shift``
   * - 0x0008
     - ``REFRESH``
     - read, write
     - 0
     - write 1 to bit 0 to start a refresh pass (ignored while busy);
       bit 0 reads ``busy``, bits 24:16 read the address of the next word
       to copy, 0 when no pass is in progress
   * - 0x000C
     - ``NOISE``
     - read, write
     - 0
     - bits 9:0 noise threshold
   * - 0x0010 to 0x0020
     - ``COEF0`` to ``COEF4``
     - read, write
     - 0
     - bits 5:0 coefficient c0 to c4, two's complement; reads give bits 31:6 as 0
   * - 0x0024
     - ``STATUS``
     - read
     - 0
     - bit 0 ``locked``, bit 1 ``running``, bit 2 refresh ``busy``
   * - 0x0028
     - ``TOWER_MASK``
     - read, write
     - 0
     - bit t masks tower t, t = 0 to 23 (release 1.4, by ECO)
   * - 0x0040 + 4t, t = 0 to 23
     - ``GAIN``\ t
     - read, write
     - 0
     - bits 7:0 gain of tower t
   * - 0x1000 + 4w, w = 0 to 1023
     - filled-bucket mask
     - read, write
     - none
     - bits 7:0 mask word w
   * - 0x4000 + 0x800 i + 4w
     - averages of lane i
     - read, write
     - none
     - word w = {band, position, pair}
   * - 0x8000 + 0x800 i + 4w
     - pedestals of lane i
     - read, write
     - none
     - word w

Register fields that are not listed read as 0 and ignore writes. A register
write takes effect at the core edge that completes it: the register holds the
new value from that edge, and a register that loads at the same edge still
uses the old one. Frames and average updates of crossings that were in the
pipeline then may be computed partly with the old and partly with the new
value, field by field; each update reads and writes one word.

While bit t of ``TOWER_MASK`` is 1, e(n) of tower t is 0, as if below the
noise threshold (Kingaroy-TPP specification, Gain and noise cut). Its
peak-assigned ET, its ET7, its part of the lane sum and its hit bit are then 0,
and its filter, pedestal subtraction and running average go on, so that
unmasking needs no new pedestals. ``TOWER_MASK`` was added in release 1.4 as an
ECO on the layout of 1.3 (Kingaroy-TPP tower mask ECO).

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB access to the averages or pedestals and a refresh step in the same frame
     - The AHB access takes slot 1 (averages) or slot 4 (pedestals) and the
       refresh step waits for the next frame.
   * - AHB write to the averages while ``update_enable`` is 1
     - ERROR; the word is unchanged.
   * - AHB read of an averages word whose update has been read but not yet written
     - Returns the value before that update.
   * - AHB read of an averages word written by an update at an earlier edge
     - Returns the updated value.
   * - AHB write to an averages word after a write that clears ``update_enable``
     - Updates read before the completing edge are written first; the word
       holds the AHB value.
   * - AHB write to a pedestal word that a subtraction reads in the same frame
     - The write lands at the edge of slot 4; subtraction reads in slots 0 to 3 of
       that frame see the old value, later frames the new one.
   * - Write to ``TOWER_MASK`` while crossings are in the pipeline
     - Each pair of towers uses the new value from the first load of its ET
       register after the completing edge (Kingaroy-TPP specification, Gain
       and noise cut), so one crossing can have towers 4i and 4i+1 computed
       with the old mask and towers 4i+2 and 4i+3 with the new one. Every
       output of one tower's crossing comes from one mask value.
   * - Masking or unmasking a tower between a crossing and its peak decision
     - The masked crossing counts as e = 0 in the peak test of its neighbours,
       so the last crossing before a mask is set, or the first after it is
       cleared, can be assigned a peak that neither mask value alone gives.
   * - AHB write to the filled-bucket mask word that the train position reads
     - The write lands at the edge of slot 4; reads at the edges of slots 1 and 3
       of the next frame see the new value.
   * - Write to ``CONTROL.rate``
     - Starts the rate change of the specification (Kingaroy-TPP specification,
       Rate change).
   * - Write of 1 to ``REFRESH`` while busy
     - Ignored; the pass in progress continues.
   * - Write to ``CONTROL.band`` during a refresh pass
     - The pass goes on; the band is not part of its addresses.

Resets at the interface
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` asserted during an AHB transfer, in any ``hclk`` or core cycle
     - ERROR, unless the core has already completed the transfer, in which case
       OKAY with its data. A register write that got ERROR has changed nothing
       beyond what the reset clears. A table write that got ERROR has landed
       whole or not at all, and it lands only when the reset reaches the core
       in the cycle in which the write is carried out.
   * - AHB transfer starting while ``rst_n`` is asserted
     - ERROR
   * - AHB transfer starting in the first ``hclk`` cycle after ``rst_n`` rises
     - ERROR, since the core leaves reset two core cycles later and the slave
       sees it two ``hclk`` cycles after that
   * - AHB transfer starting 6 or more ``hclk`` cycles after ``rst_n`` rises
     - carried out; registers read their reset values
   * - ``hresetn`` asserted during an AHB transfer
     - The transfer is abandoned. The core can still carry out a write up to
       the third ``core_clk`` edge after ``hresetn`` falls; later it is
       dropped.
   * - AHB transfer starting in the first or second ``hclk`` cycle after
       ``hresetn`` rises
     - ignored, with a zero-wait OKAY, because the slave leaves reset through a
       two-flop synchronizer; a master reset by the same signal must wait for
       it
   * - AHB transfer starting in the first cycle after the slave has left reset
     - carried out, with extra wait states until the core side of the handshake
       is idle
   * - samples while ``rst_n`` is asserted
     - dropped
   * - ``ser_valid`` while ``rst_n`` is asserted and until the running state
     - low from the third ``fmt_clk`` edge after ``rst_n`` falls

After ``rst_n`` the configuration registers hold their reset values, so updates
are disabled, the rate is 10.24 Gb/s and no tower is masked. The tables keep their contents.
