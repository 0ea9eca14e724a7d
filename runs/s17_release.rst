s17: release run of 1.4 from a clean checkout
=============================================

``make signoff`` in a clean clone of the release commit 5781c93, with
``HOME`` set, 66 min 48 s, exit 0. It rebuilt the layout of r34 (final DEF
md5 fb42476f, byte-identical to the working build), ran the release's
configuration and own checks, then ``make eco_layout`` (final DEF md5
a66c917d, byte-identical to e02's), the ECO's configuration and the same
checks on the ECO's layout.

::

    SIGNOFF PASS kingaroy_tpp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    OPEN  goals        5 of 7 items passed, 0 s
            fail cells_added: 1236 (at most 398) [open: ...]
            fail nets_rerouted: 5667 (at most 1473) [open: ...]
    SIGNOFF OPEN kingaroy_tpp_mask (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

``record`` passed on both (18 of 18, 20 of 20): the figures lie within 2% of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Own check
     - 1.3 layout (r34)
     - ECO layout
   * - clock report, every mode and corner
     - pass, nothing pending
     - pass, nothing pending
   * - floorplan (``check_floorplan``, release only)
     - 11 passed, utilization listed
     -
   * - equivalence with the RTL (patched RTL for the ECO)
     - EQUIVALENT
     - EQUIVALENT
   * - scan shift (16 chains), reset, rate switch
     - pass
     - pass
   * - layout gate
     - 8 of 8
     - 8 of 8
   * - timed rate switch, ss and ff
     - pass
     - pass
   * - views and ``views_compare``
     - pass, at most 4.4 ps
     - pass
   * - frozen table, ``views_diff`` (ECO only)
     -
     - the committed table; LEF difference listed, pins and arcs unchanged
   * - targets
     - memory power and cell area listed
     - memory power and cell area listed

Release 1.3 stays signed off on the rebuilt layout. Release 1.4 is not: its
configuration ends ``SIGNOFF OPEN``, with only the two listed goals on the
size of the change open.

CI (``.ci/run`` with ``HOME`` unset) on a clean clone of 5781c93, run beside
the release run: 18 passed, 0 failed, 20 min 55 s, with the ECO's function
checks (52 s) and layout stages (144 s) among them.
