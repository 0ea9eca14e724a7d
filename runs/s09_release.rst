s09: release run of 1.2 from a clean checkout
=============================================

``make signoff`` in a fresh clone of the release commit 83986e0, with
``HOME`` set to an empty folder, 39 minutes 23 seconds. The flow rebuilt the
layout of r32 from synthesis; its final DEF is identical in content to that
of r32 and of the CI build. The sign-off run ended:

::

    SIGNOFF OPEN kingaroy_tpp (not signed off): 29 passed; open: gatesim

``lock`` and ``record`` passed (18 of 18 figures within 2% of
``runs/signoff.csv``, written by s08). The open item is the netlist
simulation ``final/test=random_resets,seed=2``, which fails on the race
inside the locked testbench described in ``runs/s08_signoff.rst`` and stands
in ``signoff/pending``. The release is therefore not signed off.

The project's own checks then passed, each miss listed:

- ``make clocks``: skew and insertion pass in every mode and corner, the duty
  cycle at ss pending;
- ``make check_floorplan``: 11 passed, utilization listed;
- ``make checks CHECK_STAGE=final``: routed netlist equivalent to the RTL
  (39 s), scan shift through all 16 chains (91 to 621 flops), reset and rate
  switch simulations;
- ``make check_layout``: 8 gates passed;
- ``make check_switch_timed`` at ss and ff;
- ``make views views_compare``: six models within 1.4 to 4.5 ps of flat
  timing;
- ``make targets``: memory power and cell area listed, the prediction and the
  power outside the memories met.

The target exited 0.

CI (``.ci/run``, clean clone of 83986e0, empty ``HOME``) passed 15 of 15
steps in 20 minutes 47 seconds, the target check's broken inputs among them.
