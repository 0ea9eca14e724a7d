s16: whole sign-off run of the layout of r34 before the ECO
===========================================================

``signoff run signoff/kingaroy_tpp.toml -j 8 --record`` on the build of the
layout of r34 (final DEF md5 fb42476f), as the start of the tower mask ECO,
25 minutes. It ended:

::

    SIGNOFF PASS kingaroy_tpp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` left ``runs/signoff.csv`` unchanged for ``kingaroy_tpp``: every
figure equals s14's (setup +0.279 ns at ss, hold +0.081 ns at ff, power
233.61 mW, cell area 666,300 um2).

Seeds 1 to 30 of ``random_resets`` on the builds of this run
(``scripts/bench_seeds.py --test random_resets --seeds 1 30 --jobs 4``, the
RTL bench and the synthesized and final netlists from all four starts): 270
runs, 0 failures, every seed with one stimulus digest on every build and start
(seed 1: 70e58baac33f500f). They had last run on the netlists of r32 (t17).

After this run the sign-off configuration was split: the modes, memories, port budgets,
offsets, memory pins, crossings and exclusions moved unchanged to
``signoff/kingaroy_tpp.common.toml``, which both the release's configuration
and the ECO's include; the release run s17 is the first whole run of the
split configuration.
