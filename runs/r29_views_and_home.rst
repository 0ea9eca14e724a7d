r29: model error of the views, and sign-off without HOME
========================================================

Views comparison tolerance
--------------------------

(``make views_model_error`` runs the sweep below.) On the layout of r29 the views comparison read 5.1 ps on the earliest
``ser_valid`` output at ss, above the 5 ps of release 1.0, and the tolerance
was raised to 10 ps on that figure. ``flow/scripts/views_model_error.tcl``
now measures the models' own error: it times every port of the comparison
flat at each index point of the port's model tables and at the midpoints
between them (load up to 0.35 pF, clock slew up to 0.5 ns), and reads the
model at the same points.

.. list-table::
   :header-rows: 1

   * - Model
     - Output arcs, model minus flat (ps)
     - Input arcs (ps)
   * - ``func10g`` ss
     - -5.17 to +5.61
     - -1.05 to +0.12
   * - ``func10g`` tt
     - -3.93 to +5.16
     - -0.80 to +0.15
   * - ``func10g`` ff
     - -1.67 to +1.90
     - -0.59 to +0.12
   * - ``func5g`` ss
     - -5.32 to +6.08
     - -1.05 to +0.12
   * - ``func5g`` tt
     - -3.81 to +5.00
     - -0.80 to +0.15
   * - ``func5g`` ff
     - -1.82 to +2.01
     - -0.59 to +0.12

Two effects make the output error. The model writer keeps the load points of
each output's driving cell but leaves some of them out (``ser_valid`` rises
with no point between 0.0087 and 0.0893 pF, while its fall tables keep
0.0244 pF), and flat delay bends over such a span, so interpolation reads up
to 5.8 ps early; at the comparison's 0.020 pF that is 4.8 ps of the 5.1 ps
read on r29. The late clock-to-output tables also stand up to 6.1 ps above
flat timing at their own index points, while the early ones agree within
0.6 ps; models written without derates, without clock uncertainty or with no
output load had the same clock-to-output tables, so the cause of that offset
was not found. The writer has no setting for its index points. The tolerance
is 8 ps, the largest error of 6.1 ps with 2 ps for another layout, and the
views of r32 agree within 4.5 ps.

Sign-off without HOME
---------------------

The release run s06 of 1.1 failed ``lvs`` once, with ``HOME`` unset: the
layout extractor stopped with signal 11 before it read the layout. The
extractor alone, started with the kit's startup file and ``HOME`` unset,
exits with 139; with ``HOME`` empty, set to a missing folder or to an empty
folder it starts. A backtrace shows the crash in a string compare in its
start-up code, which compares the working folder with ``HOME`` without
checking that ``HOME`` is set. The Makefile now gives a make run without
``HOME`` the empty folder ``build/home``; checked with ``env -u HOME make``,
which exports that folder. CI sets ``HOME`` to an empty folder of its own.
