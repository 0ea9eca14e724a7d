s05: whole sign-off run of the layout of r29
============================================

``signoff run signoff/kingaroy_tpp.toml -j 8 --record`` on the build of commit
710c7d3, whose layout is r29's (the commits after 2b91506 change the views
check's tolerance, documents and run records). 27 minutes. It ended:

::

    SIGNOFF PASS kingaroy_tpp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote the 16 main figures to ``runs/signoff.csv`` instead of
comparing them.

.. list-table::
   :header-rows: 1

   * - Figure
     - s04 (release 1.0)
     - s05
   * - setup at ss, ``func10g`` and ``func5g``
     - +0.145 ns
     - +0.320 ns, ``u_ahb.hs_addr[11]`` to ``u_config.hs_rdata[20]``
   * - setup at tt and ff
     - +2.580 and +3.210 ns
     - +2.476 and +3.179 ns
   * - setup at ss, ``shift``
     - +7.789 ns
     - +8.205 ns
   * - hold, worst of every mode and corner
     - +0.088 ns at ff
     - +0.026 ns in ``shift`` at ff, ``rst_n`` to the ``bc_clk`` reset
       synchronizer; +0.088 ns in ``func10g`` and ``func5g`` at ff
   * - slew at ss, clock-pin slew at tt
     - worst 0.474 ns, 131.3 ps
     - 0 pins over 0.5 ns (worst 0.468 ns at ``load_slew283609/A``), 114.5 ps
   * - DRC, antenna, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - power on the workload at tt (``func10g``)
     - 292.6 mW
     - 291.1 mW, of which 171.1 mW in the memories and 26.7 mW in the clock
       trees
   * - static IR drop
     - 0.108% (1.94 mV)
     - 0.108% (1.94 mV)
   * - cell area
     - 726,114 um2
     - 741,236 um2
   * - wire length
     - 5.129 m
     - 5.085 m

The project's own checks ran on the same layout: ``make check`` passed 12 of
its 14 steps, and the views and their broken inputs failed on one arc of the
comparison (``ser_valid`` earliest output, 5.1 ps against 5 ps); at the
10 ps tolerance ``make views views_compare views_bad`` passed. Also run:
``make clocks`` (insertion 3.59 to
4.06 ns functional and 3.80 to 4.27 ns in ``shift`` at ss, skew at most 0.463
ns, only the duty cycle pending) and ``make check_switch_timed``.
