s20: release run of 1.4.1 from a clean checkout
===============================================

``make signoff`` in a clean clone of the release commit 7404158, with
``HOME`` set, 91 min 19 s, exit 0. It rebuilt the layout of r34 (final DEF
md5 fb42476f, byte-identical to the working build), ran the release's
configuration and own checks, then ``make eco_layout`` (final DEF md5
2c66fb6a, byte-identical to e13's), the ECO's configuration and the same
checks on the ECO's layout. The clone lay outside the project's usual
folder, so the sign-off ``lock`` check had no lock to compare with and gave
N/A on both configurations; it passed in the whole runs e13 and s19 of the
same files.

::

    SIGNOFF PASS kingaroy_tpp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    OPEN  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 3170 (at most 1473) [open: ...]
    SIGNOFF OPEN kingaroy_tpp_mask (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults

``record`` passed on both (18 of 18, 20 of 20): the figures lie within 2% of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Own check
     - 1.3's layout
     - ECO's layout
   * - clock reports, every mode and corner
     - pass, 0 pending
     - pass, 0 pending
   * - equivalence with the RTL (patched RTL for the ECO)
     - EQUIVALENT
     - EQUIVALENT
   * - scan shift, reset, rate switch
     - pass
     - pass
   * - ``check_layout``
     - 8 of 8
     - 8 of 8
   * - timed rate switch at ss and ff
     - pass
     - pass
   * - views and ``views_compare``
     - pass
     - pass, 6 models within 0.008 ns
   * - frozen table, views against 1.3
     -
     - ``eco_frozen_check`` pass; ``views_diff`` pass, LEF identical
   * - targets
     - memory power and cell area listed
     - memory power and cell area (672,459 um2) listed
