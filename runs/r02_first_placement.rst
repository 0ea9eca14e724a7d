r02: first placement
====================

The first placement on the designed floorplan used a target density that
spread cells evenly over the free core. The placer filled the channels
between the macros of both rows, and the global-route estimate showed
overflow up to 276% at the channel mouths. core_clk missed by 0.634 ns at
the slow corner. The worst path ran from a filter coefficient register in the
configuration unit at the west end to a product register of lane 5, about
5 mm away, through an unbuffered fan-out to every lane.

Three changes followed, all in the placement stage:

- soft blockages over the channels between macros, so that the channels keep
  their tracks for the lanes' samples, pedestal writes and port 0 buses
  (Kingaroy-TPP design review, R11);
- a placement density of 0.40, which keeps each lane's logic in the middle
  band between its two memories;
- a timing repair pass after global placement, which buffers the
  coefficient, gain and slot fan-outs along the strip.

The run's database was not kept. Its figures are those printed by that run.
