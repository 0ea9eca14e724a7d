s06: release run of 1.1 from a clean checkout
=============================================

``make signoff`` in a fresh clone of commit a5dc262, 36 min 9 s in all. The
flow rebuilt a final DEF identical in content to r29's and s05's, and the
sign-off command ended:

::

    SIGNOFF PASS kingaroy_tpp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lock and record (18 of 18 figures within 2% of ``runs/signoff.csv``, written
by s05) passed; the figures are those of s05. The project's own checks then
ran on the same build, and the target exited 0:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clocks``
     - insertion and skew pass in every mode and corner; the duty cycle
       fails at ss (0.616 ns ``func10g``, 0.628 ns ``func5g``) and is
       listed
   * - ``make check_floorplan``
     - 11 items pass, utilization fails at 18.31% and is listed
   * - ``make checks CHECK_STAGE=final``
     - 16 chains, 8,895 flops, longest 619; equivalent to the RTL in 31 s;
       scan shift, four-state reset and rate switch pass
   * - ``make check_layout``
     - 8 gates pass
   * - ``make check_switch_timed``
     - passes at ss and ff
   * - ``make views views_compare``
     - the views and their checks pass; 6 models agree with the flat layout
       within 10 ps

A first attempt, in a clone of 15761cf run with ``HOME`` unset, ended
``SIGNOFF FAIL`` on ``lvs`` alone: the extractor exited with signal 11 right
after reading its start-up file, before the layout was loaded. The layout was
the same as s05's, whose ``lvs`` passed with ``HOME`` set, and the run above
set it too. The one commit between the two changes a comment of the clock
stage.

The test command of CI (``.ci/run``, ``HOME`` an empty folder) passed in a
fresh clone of a5dc262: 14 steps passed, 0 failed, in 19 min 26 s, with a
final DEF identical in content to this run's.
