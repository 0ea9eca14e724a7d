r08 to r09: margin on the averages update loop
=============================================

The update loop runs from the filter output (``filtered``) and the averages
read register (``average_word``) through a subtraction, the shift by
``average_shift`` and an addition to ``din0`` of the lane's averages memory,
in one ``core_clk`` cycle. On the layout of s02 it had +0.075 ns at ss in
lane 0 (+0.161 ns by sign-off's extraction), and the ``and2_0`` padding of r07
moved lane 4 to -0.256 ns.

Reading the path
----------------

The lane 0 path of s02, read cell by cell on the final database with the slow
extraction:

.. list-table::
   :header-rows: 1

   * - Part
     - ns
   * - launch clock at ``g_tower[1].filtered[1]``
     - 4.065
   * - clock to output (``sdfxtp_4``)
     - 0.766
   * - logic, 25 cells (subtraction, four shift levels, addition, write mux)
     - 7.41
   * - wire to ``din0[27]``, four buffers (``buf_6``, ``buf_8``, ``buf_4``)
     - 1.15
   * - capture clock at the memory, early
     - 3.808
   * - memory setup (typical view, 10% derate), uncertainty
     - 0.103, 0.299

The cells are local (0.005 to 0.014 pF each), and the only long wire is the
last one. The averages memory stands unflipped in the south row, so its port 1
read data faces the middle band, where the lane datapath lies, and port 0,
which takes the update write, lies on the bottom edge (``din0`` at y = 88.5
um). The write crosses the macro row through the channel beside the macro,
about 1 mm of wire. The read side of the same memory has 1.5 to 2.5 ns in
hand (``dout1`` to ``average_word``), so flipping the memory would only move
the crossing onto the half-cycle read. The memory is clocked 0.26 ns earlier
than the launching register, which is within the skew limit. Over the six
lanes the loop had +0.075 to +0.422 ns.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Loop slack at ss, lanes 0 to 5 (ns)
     - Other setup
   * - s02 layout
     - none
     - +0.075, +0.327, +0.422, +0.375, +0.217, +0.211
     - met
   * - r08
     - synthesis alone given 6.5 ns for the loop (a synthesis-only bound)
     - -0.400, +0.257, -0.160, +0.046, +0.132, +0.055
     - -0.500 (bus read register)
   * - r09
     - the layout stages hold the loop to 9.38 ns (``flow/repair_margins.sdc``);
       ``and2_0`` padded
     - +0.839, +0.832, +1.063, +0.880, +0.781, +0.784
     - -0.669 (other long wires)

Synthesis gave the loop 3.5 ns by its own estimate in r08, but after placement
and repair the logic took 7.36 ns as before, built from smaller cells, and the
loop lost slack. The repairs after the tree stop once a path has the setup
margin in hand (0.05 ns then), so the loop always came out just met. In r09
the layout stages read one more bound, 0.6 ns inside the period on these
paths only, and repair to it. Sign-off reads only the project SDC, so the loop
then has the 0.6 ns in hand. With ``and2_0`` padded the loop kept +0.78 ns or
more in every lane.

The other paths that r09 left negative are long wires whose extracted delay
exceeds the placement estimate, covered in the record of r10 to r14.
