s12: release run of 1.2.1 from a clean checkout
================================================

``make signoff`` in a clean clone of the release commit 33d11d7 with ``HOME``
set. 36 min 47 s, at most 8.2 GB resident in one process. The flow rebuilt the
layout of r32; the final DEF is byte-identical to that of the working build
and of s11's.

The sign-off run ended:

::

    SIGNOFF PASS kingaroy_tpp: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``record`` 18 of 18 against ``runs/signoff.csv`` of s10. The project's
own checks that followed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clocks``
     - pass; the duty cycle at ss pending (up to 0.636 ns over half the
       period), 0.232 and 0.240 ns at ff
   * - ``make check_floorplan``
     - 11 items pass, utilization 18.33% listed
   * - ``make checks CHECK_STAGE=final``
     - equivalence EQUIVALENT (34 s), scan shift over 16 chains, reset and
       rate switch pass
   * - ``make check_layout``
     - 8 gates passed or pending, 0 failed
   * - ``make check_switch_timed``
     - pass at ss and ff
   * - ``make views views_compare``
     - 6 models agree with the flat layout within 8 ps (at most 4.5 ps)
   * - ``make targets``
     - memory power 130.8 mW and cell area 662,797 um2 listed; the memory
       power 0.3% off its prediction and 101.6 mW outside the memories pass

The target exited 0.
