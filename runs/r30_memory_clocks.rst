r30: memory port clock gates
============================

The memory views charge the same internal energy on every edge of each port's
clock, selected or not: 13.808 pJ a transition on each port of the 512x32
memory and 9.389 pJ on the 1024x8, under every ``when`` condition. Release 1.1
clocked all 26 ports from the free-running ``core_clk``, so on s05's workload
the ports' clocks took 70.17 mW, the same on the pedestal write port, used for
AHB loads and the refresh, as on the pedestal read port (r29 accounts).

Change
------

Each port is clocked through its own ``tpp_clock_gate`` in the memory wrapper,
enabled by the signal that drives its ``csb`` (Kingaroy-TPP specification,
Memories). A first version opened each gate on exactly the selected edges. The
bench failed at once (``workload``, ``ahb_resets``, ``saturation``): a port
that is not clocked keeps its registered select, so after the update write of
B1 at slot 0 port 0 stayed in the write, and the update read of the same word
on port 1 at slot 1 met it. Port 0 was then also clocked at the edge after each
write, and the bench passed. The design review of the change found the mirror
case on port 1 (the word line stays on from a read until the port's next
edge, while port 0 writes into the same row), which the bench's models cannot
show, so port 1 is also clocked at the edge after each read (Kingaroy-TPP
design review, M1 to M4).

Prediction
----------

The ports' share of the clock edges was counted on the bench's ``workload``
run with the final RTL, on lane 0 and the mask (every lane runs the same
slots):

.. list-table::
   :header-rows: 1

   * - Port
     - Edges (of 11,414)
     - Share
     - From the slot table
     - Power at the share (mW, each)
   * - averages port 0
     - 4,205
     - 0.368
     - writes in slots 2, 3, 4, 0 and the edge after, while updates run
       (36.8% of the run)
     - 1.019
   * - averages port 1
     - 4,157
     - 0.364
     - reads in slots 0 to 3 and the edge after, while updates run
     - 1.008
   * - pedestals port 0
     - 34
     - 0.003
     - AHB loads and their closing edges
     - 0.008
   * - pedestals port 1
     - 11,341
     - 0.994
     - reads in slots 0 to 3 and the edge after, from the lock on
     - 2.750
   * - mask port 0
     - 23
     - 0.002
     - AHB accesses
     - 0.004
   * - mask port 1
     - 9,076
     - 0.795
     - reads in slots 1 and 3 and the edges after
     - 1.496

With the six lanes, the ports' clocks come to 30.21 mW, against 70.17 mW. The
memories' other power (read data switching and leakage, 0.90 mW on s05) and the
fixed 8 mW for each 512x32 memory and 4 mW for the 1024x8 that the limits add
for IR analysis (100 mW) are unchanged, so the predicted memory power is
131.1 mW, 23% below s05's 171.1 mW.

The 30% target (119.8 mW) cannot be met by clocking. The 100 mW allowance is a
constant of the limits, so the target leaves 18.9 mW for the ports' clocks,
27% of s05's 70.17 mW. Ports clocked on their selected edges alone, the
version that the bench rejected, would still take 23.6 mW on s05's selects
(r29 accounts), because the pedestal read port serves four edges of every
five from the lock on and the averages ports four of five while updates run.

Measured
--------

Whole sign-off run s08 on the layout of r32, the same workload at tt:

.. list-table::
   :header-rows: 1

   * - Figure
     - s05 (1.1)
     - Predicted
     - s08
   * - memory power
     - 171.07 mW
     - 131.1 mW
     - 130.79 mW (0.2% under the prediction)
   * - of which the ports' clocks and the memories' own switching and leakage
     - 71.07 mW
     - 31.1 mW
     - 30.79 mW
   * - power outside the memories
     - 120.05 mW
     -
     - 101.53 mW
   * - block
     - 291.13 mW
     -
     - 232.32 mW

The 26 gates and 26 closing-edge flops cost little power of their own; the
power outside the memories fell mostly with the area (``runs/r31_area_recovery.rst``).
The memory target of 119.8 mW is missed and listed in ``signoff/pending``
under the target check (``make targets``).

Checks on the gated RTL (run of the function checks before the layout):
the locked testbench passes all 12 runs unchanged; coverage 98.49% of lines
and 97.76% of branches; the default draw of mutants catches 27 of 30 and 19
of 20 in control logic (bars 85% and 70%). The routed netlist passes
sign-off's equivalence check (s08).
