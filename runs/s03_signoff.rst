s03: whole sign-off run on the layout of r19
============================================

``signoff run signoff/kingaroy_tpp.toml -j 8 --record`` on commit de0a388,
with the layout of r19, in a separate work tree, 25 min 45 s. Verdict
``SIGNOFF FAIL``: 27 checks passed, one failed (``exceptions``), and lock,
frozen, rebuilt, levels, faults and record had nothing to judge (the work
tree had no lock folder beside it, and the record was written, not
compared).

::

    fail reasons: 2 of 15 exceptions have no reason (a comment of three words or
    more right above or after it, or -comment): set_max_delay at
    constraints/resets.sdc:11, set_false_path at constraints/resets.sdc:12

The reset constraints had gained their input delays between the comment and
the two exceptions. Commit 96f2470 puts a reason right above each. A rebuild
with that commit gave a database identical to r19's (the content stamps
skipped fill and final), so this layout is the one of the release run.

.. list-table::
   :header-rows: 1

   * - Item
     - s03
   * - setup at ss, ``func10g`` and ``func5g``
     - +0.14475 ns, ``u_config.coef[7]`` to ``g_lane[0]`` ``product[1][16]``
   * - setup at ss, ``shift``
     - +7.7895 ns
   * - hold, worst of every mode and corner
     - +0.087661 ns at ff, ``u_formatter.packed_frame[70]`` to
       ``central_et7``
   * - slew at ss
     - 0 pins over 0.5 ns, worst 0.4742 ns (``load_slew85339/A``)
   * - register clock-pin slew at tt
     - 131.3 ps, 0 of 8,897 pins over 150 ps
   * - DRC (236 KLayout rules), antenna, LVS
     - pass, no ``npc.2`` marker; LVS 317,890 instances, 77,696 nets, 0 opens,
       0 shorts
   * - power on the workload, tt
     - 292.6 mW
   * - static IR drop
     - 0.108% (1.94 mV) on ``VSS``, 0.092% on ``VDD``
   * - cell area, wire length
     - 726,114 um2, 5.129 m

The figures went to ``runs/signoff.csv``.
