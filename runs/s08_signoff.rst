s08: whole sign-off run of the layout of r32
============================================

``signoff run signoff/kingaroy_tpp.toml -j 8 --record`` on the build of
commit 9641d8a (layout r32). 27 minutes. It ended:

::

    SIGNOFF FAIL kingaroy_tpp (not signed off): 28 passed; failed: gatesim

``record`` wrote the main figures to ``runs/signoff.csv``.

The failing item is ``final/test=random_resets,seed=2``: ``ahb_rdata changed
from 0x000000b8 to 0x590e892e at 44222055 ps, outside the data phase of a
read that reached the core``. The change is a read's data, loaded at that
rising edge of ``hclk`` in its data phase; ``hresetn`` falls 8.8 ns later, and
at the next falling edge the testbench's AHB master ends the transfer and
clears its data-phase flag in the same step in which its read-data check
runs, so in this netlist's process order the check sees no data phase. The
same test was run with seeds 1 to 30 on the RTL (no failure), on the
synthesized and final netlists of this release (3 and 5 failures) and on
those of release 1.1, s05 (4 and 3 failures); in every failure ``hresetn``
falls 1 to 9 ns after the change. The stimulus itself differs between
netlists, since the memory models draw from the same random numbers as the
bench. The testbench is locked in this release, so the item is in
``signoff/pending`` and the race is listed in ``doc/verification.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - s05 (release 1.1)
     - s08
   * - setup at ss, ``func10g`` and ``func5g``
     - +0.320 ns
     - +0.103 ns
   * - setup at tt and ff
     - +2.476 and +3.179 ns
     - +2.429 and +3.155 ns
   * - setup at ss, ``shift``
     - +8.205 ns
     - +5.967 ns
   * - hold, worst of every mode and corner
     - +0.026 ns (``shift``, ff)
     - +0.062 ns (``shift``, ff); +0.075 ns in the functional modes at ff
   * - slew, clock-pin slew at tt
     - 0 pins over 0.5 ns, 114.5 ps
     - 0 pins over 0.5 ns, 141.1 ps
   * - DRC, antenna, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - power on the workload at tt (``func10g``)
     - 291.1 mW, 171.1 mW in the memories
     - 232.3 mW, 130.8 mW in the memories, 24.4 mW in the clock trees
   * - static IR drop
     - 0.108%
     - 0.083% (1.49 mV)
   * - cell area
     - 741,236 um2
     - 662,797 um2
   * - wire length
     - 5.085 m
     - 4.623 m, 1.60 m on met1 and 0.43 m on met4

Own checks on the same layout: ``make clocks`` (duty cycle pending),
``make timing``, ``make views views_compare`` (largest difference 4.5 ps),
``make check_switch_timed``, ``make check_floorplan`` (utilization listed)
and ``make targets`` (memory power and area listed) passed.
