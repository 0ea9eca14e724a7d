s11: release run of f5f53a1, failed in the project's own checks
================================================================

``make signoff`` in a clean clone of commit f5f53a1 with ``HOME`` set. 32 min
51 s, at most 8.2 GB resident in one process. The flow rebuilt the layout of
r32: the final DEF is byte-identical to that of the working build.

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
     - pass, the duty cycle at ss pending
   * - ``make check_floorplan``
     - utilization listed, the rest pass
   * - ``make checks CHECK_STAGE=final``
     - equivalence EQUIVALENT (33 s), scan and reset pass; **check_switch
       failed**
   * - ``make check_layout``
     - 8 gates passed or pending
   * - ``make check_switch_timed``
     - **failed**
   * - ``make views views_compare``
     - pass, at most 4.5 ps
   * - ``make targets``
     - memory power and area listed, the rest pass

Both failures are the same: the rate-switch simulations compile the
behavioural memories of ``tb/tpp_sram_models.sv`` on their own, and those
models now take their random streams from ``tb/tpp_model_pkg.sv``
(``no class or package is named tpp_model_pkg``). Commit 33d11d7 compiles the
package before them; on the final layout ``check_switch``,
``check_switch_bad``, ``check_switch_timed`` and ``check_switch_timed_bad``
then pass. The target exited 2.
