s15: release run of 1.3 from a clean checkout
==============================================

``make signoff`` in a clean clone of the release commit db1af8c with ``HOME``
set. 34 min 13 s. The flow rebuilt the layout of r34 from synthesis on; the
final DEF is byte-identical to that of the working build (md5 fb42476f).

The sign-off run ended:

::

    SIGNOFF PASS kingaroy_tpp: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``record`` 18 of 18 against ``runs/signoff.csv`` of s14. The project's
own checks that followed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clocks``
     - pass in every mode at both corners, no item pending; duty cycle
       0.200 ns at ss and 0.074 ns at ff
   * - ``make check_floorplan``
     - 11 items pass, utilization 18.33% listed
   * - ``make checks CHECK_STAGE=final``
     - equivalence EQUIVALENT (33 s), scan shift over 16 chains, reset and
       rate switch pass
   * - ``make check_layout``
     - 8 gates passed or pending, 0 failed
   * - ``make check_switch_timed``
     - pass at ss and ff
   * - ``make views views_compare``
     - 6 models agree with the flat layout within 8 ps (at most 4.4 ps)
   * - ``make targets``
     - memory power 130.8 mW and cell area 666,300 um2 listed; the memory
       power 0.3% off its prediction and 102.8 mW outside the memories pass

The run exited 0.
