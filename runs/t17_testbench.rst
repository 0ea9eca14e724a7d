t17: testbench of release 1.2.1 on the RTL and the netlists of release 1.2
==========================================================================

The testbench of commit 40e99ec on the RTL of release 1.2 (unchanged since
83986e0) and on the synthesized and final netlists of the layout of r32. The
runs took their own output folders under ``build/tb17``; each sign-off run
below used ``-j 6`` or ``-j 8``.

The race of release 1.2
-----------------------

The read-data check of release 1.2 compared ``ahb_rdata`` at each falling
``hclk`` edge with the master's data-phase flags, which the master clears at
that same edge once ``hresetn`` has fallen. The simulation that the sign-off
run s08 built from that testbench and the final netlist of r32, run again from
its command file (``+test=random_resets +seed=2``, second random start),
fails as it did in s08:

::

    BENCH FAIL 44232055: ahb_rdata changed from 0x000000b8 to 0x590e892e at 44222055 ps, outside the data phase of a read that reached the core

``scripts/bench_seeds.py --no-digest`` on s08's builds, seeds 1 to 30 of
``random_resets``:

.. list-table::
   :header-rows: 1

   * - Build
     - Start
     - Seeds passed
   * - RTL
     - as the bench runs it
     - 29 of 30 (seed 16 fails)
   * - synthesized netlist
     - all ones, random 1, 2, 3
     - 28, 28, 26, 27 of 30
   * - final netlist
     - all ones, random 1, 2, 3
     - 28, 28, 27, 26 of 30

Every failure is the same message, a change of ``ahb_rdata`` in a read's data
phase shortly before ``hresetn`` falls (seeds 2, 6, 12, 16 and 24).

The testbench of release 1.2.1
------------------------------

``signoff run ... --only gatesim`` with the new testbench on the same
netlists: 24 of 24 simulations pass, ``final/test=random_resets,seed=2`` from
every start among them. The one failing item was the pending row of that run,
now stale, and the row was removed.

``scripts/bench_seeds.py`` on the new builds (the RTL bench of the
``--only lock,design,bench,coverage,mutants`` run and the two gatesim builds),
seeds 1 to 30 of ``random_resets``:

::

    final    ones   30 of 30 seeds passed
    final    seed1  30 of 30 seeds passed
    final    seed2  30 of 30 seeds passed
    final    seed3  30 of 30 seeds passed
    rtl      rtl    30 of 30 seeds passed
    synth    ones   30 of 30 seeds passed
    synth    seed1  30 of 30 seeds passed
    synth    seed2  30 of 30 seeds passed
    synth    seed3  30 of 30 seeds passed
    digests: 30 of 30 seeds give one digest on every build and start
    digest of seed 1: 70e58baac33f500f
    bench_seeds: 270 runs, 0 failures

The digest covers every crossing driven, every AHB transfer started and every
reset edge with their times, so seed 1 drives the same 3,863 crossings, 468
transfers and 15 reset edges on the RTL and on both netlists from all four
starts. With the testbench of release 1.2 the memory models drew from the
bench's stream at each clock edge of a port, so the stimulus of a seed
differed between builds.

Bad inputs
----------

``make bench_bad`` (the simulator of the netlist checks, four-state, from X):

::

    ok  reference +test=ahb_resets: pass
    ok  reference +test=forwarding: pass
    ok  reference +test=lock: pass
    ok  reference +test=workload: pass
    ok  rdata_idle: fails as expected
          BENCH FAIL 3022136: ahb_rdata changed from 0x00000003 to 0x00000004 at 3012136 ps, outside the data phase of a read that reached the core
    ok  rdata_hreset: fails as expected
          BENCH FAIL 62282136: ahb_rdata changed from 0x67928ba4 to 0x689d84ab at 62272636 ps, after hresetn fell at 62272636 ps in the data phase of the read started at 62272136 ps, so it must hold 0x67928ba4
    ok  open_row_m1: fails as expected
          BENCH FAIL 8607750: tpp_tb.dut.g_lane[0].u_lane.u_ped_ram.u_macro.u_open_rows: port 1 reads word 128 at 8602.760 ns, in row 32, which port 0 is still writing since its write of word 128 at 8572.820 ns
    ok  open_row_m2: fails as expected
          BENCH FAIL 8777410: tpp_tb.dut.g_lane[0].u_lane.u_ped_ram.u_macro.u_open_rows: port 0 writes word 129 at 8772.420 ns, in row 32, which port 1 holds open since its read of word 131 at 8762.440 ns
    ok  lock_first_change: fails as expected
          BENCH FAIL 2750737: first valid crossing 101: first copy at crossing 96, where the release at 2295600 ps gives 98..98
    ok  forward_bit29_lane2: fails as expected
          BENCH FAIL 49825150: read 0x57f8 gave 0x22902657, expected one of 0x25ec2385 (18 values)
    bench_bad: 6 cases, 0 not as expected

With a case whose edit matches nothing and a case that expects another
message, the harness reported both as not as expected and exited 1.

The memory row check on the released RTL
----------------------------------------

Every run passes. A first version of the check also failed a read that met a
row held open by a read: in ``+test=tables`` port 1 of the mask read a row
that an AHB read on port 0 had opened 20 ns before, and in
``+test=reset_update`` port 1 of lane 0's averages read a row that a port 0
read had held open for 4.9 us, with updates off. Port 0 is clocked after a
write but not after a read (specification, Memories), so these rows stay open
until the port's next access. Both ports only read there, as they do at
every edge that they share, and the specification names only accesses that
meet a write, so the check counts such reads instead of failing them: 36 in
``reset_update`` and 252 in ``tables``, none in the other runs.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Testbench of 1.2 (s08)
     - Testbench of 1.2.1 (t17)
   * - lines, branches
     - 98.488%, 97.758%
     - 98.488%, 97.758%
   * - default draw, all and control
     - 27 of 30, 19 of 20 (23 survived)
     - 28 of 30, 19 of 20 (23 caught by ``forwarding``)
   * - ``--seed 2``, all and control
     - not run on the RTL of 1.2
     - 30 of 30, 20 of 20 (6, the lock without the run of two, caught by
       ``lock``)

The survivors of the default draw are 3 and 19 (all) and 91 (control), each
with its reason in the verification document. The bench took 48 s in the
sign-off run (12 runs; the longest, ``tables``, 3.4 s of simulation).

A check that cannot fail
------------------------

The model fails a read of ``STATUS`` that shows ``locked`` before the slot
lock. A copy of the RTL with ``STATUS.locked`` held at 1 passed ``lock``,
``ahb_resets`` and ``random_resets`` with seeds 1 and 2 (the simulator of
the netlist checks, the harness of ``make bench_bad`` with that one case): a
transfer that is carried out
after ``rst_n`` rises starts at least six ``hclk`` cycles after the release
and crosses into the core after the lock, so no run can see the bit early.
The case is not in ``make bench_bad``, which holds only faults that the
testbench must catch; the weakness is listed in the verification document.
