Kingaroy-TPP timing constraints
===============================

The constraints of ``kingaroy_tpp`` are one SDC entry file,
``constraints/kingaroy_tpp.sdc``, which synthesis, the layout flow and sign-off
all read. It sources one file for the clocks and one for each interface. The
mode is taken from the variable ``SIGNOFF_MODE``, which sign-off sets for each
of its modes. The flow may leave it unset, and then reads the main mode,
``func10g``. Any other value stops the SDC with an error.

Clocks and periods follow the Kingaroy-TPP specification (Clocks), and port
timing follows the Kingaroy-TPP interface (Ports).

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
     - ``fmt_clk``
   * - ``func10g``
     - ``bc_clk``, ``core_clk``, ``bc2x_clk``, ``fmt_clk``, ``hclk``
     - ``scan_mode`` = 0, ``scan_en`` = 0, ``scan_in`` = 0,
       ``u_fmt_bc2x_nand/B`` = 1, ``u_fmt_bc_nand/B`` = 0
     - 12.475 ns, master ``bc2x_clk``
   * - ``func5g``
     - ``bc_clk``, ``core_clk``, ``bc2x_clk``, ``fmt_clk``, ``hclk``
     - ``scan_mode`` = 0, ``scan_en`` = 0, ``scan_in`` = 0,
       ``u_fmt_bc2x_nand/B`` = 0, ``u_fmt_bc_nand/B`` = 1
     - 24.950 ns, master ``bc_clk``
   * - ``shift``
     - ``scan_clk``
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - not defined, ``scan_clk`` passes the switch

The switch pins belong to ``u_clocks`` and are named as in the flat netlist
(``u_clocks.u_fmt_nand/Y``). Every mode is timed at the slow and fast corners
and at the typical one.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Setup uncertainty (ns)
   * - ``bc_clk``
     - port
     - 24.950
     - 0.7485
   * - ``core_clk``
     - port
     - 9.980
     - 0.2994
   * - ``bc2x_clk``
     - port
     - 12.475
     - 0.37425
   * - ``fmt_clk``
     - ``u_clocks.u_fmt_nand/Y``, generated, divide by 1
     - 12.475 or 24.950
     - 0.37425 or 0.7485
   * - ``hclk``
     - port
     - 20.000
     - 0.6
   * - ``scan_clk``
     - port
     - 50.000
     - 1.5

Setup uncertainty is 3% of each period, and hold uncertainty is 0.05 ns on
every clock. All rising edges lie at 0. ``bc_clk``, ``core_clk``, ``bc2x_clk``
and ``fmt_clk`` are timed together over their common period of 49.9 ns, with
no exception between them.

``fmt_clk`` is created with ``-combinational``, so its source latency is taken
through the test multiplexer and the live leg gate only. Each mode creates it
once, so no pin carries two generated clocks. Cells and nets carry a 5%
derate, early and late. The memories have a typical view only, and their cells
carry 10%.

The clock gates need no constraint of their own. Each is a latch-based
integrated gate whose view times its enable against its clock pin with setup
and hold arcs, so every enable, including those of the 26 memory port gates,
is timed as a register input at the gate. A memory gate's enable is a
``core_clk`` register or the OR of two, launched at one edge and latched
before the next at the gate. In ``shift`` the test enable is held high by case
analysis and the enables are not timed.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``dig_sample``, ``dig_bcr``
     - functional
     - ``bc_clk``
     - 0.0 min, 10.0 max
     -
   * - ``ser_word``, ``ser_valid``, ``ser_first``
     - ``func10g``
     - ``fmt_clk``
     -
     - 0.0 min, 5.6 max
   * - ``ser_word``, ``ser_valid``, ``ser_first``
     - ``func5g``
     - ``fmt_clk``
     -
     - 0.0 min, 11.2 max
   * - ``ahb_*``
     - functional
     - ``hclk``
     - 0.0 min, 10.0 max
     - 0.0 min, 10.0 max
   * - every port but the clocks, ``scan_mode`` and ``scan_en``
     - ``shift``
     - ``scan_clk``
     - 0.0 min, 10.0 max
     - 0.0 min, 10.0 max

Every budget counts from the mean clock arrival at the registers of its clock.
The delays are written as ``set_input_delay {*}[at_mean_arrival CLOCK]``,
which gives ``-clock CLOCK`` on ideal clocks. Once ``clock_tree_built`` is 1,
it adds a ``-reference_pin`` at the register nearest the mean arrival at every
corner. The SDC must therefore be read again after the clock tree is built,
with that variable set. A delay that already has a reference pin cannot be
replaced in the same session.

In ``shift`` the tester drives and strobes every pin on ``scan_clk``. A fifth
of the period each way leaves 30 ns for the first and last stage of a chain.

Every input is driven by ``sky130_fd_sc_hd__buf_2``, clocks included, and every
output carries 20 fF.

Exceptions and case analysis
----------------------------

.. list-table::
   :header-rows: 1

   * - Constraint
     - Modes
     - Reason
   * - ``scan_mode`` = 0, ``scan_en`` = 0
     - functional
     - The test multiplexers pass the functional clocks, the reset
       synchronizers are in use, the clock gates follow their enables and the
       scan flops take their functional data.
   * - ``scan_in`` = 0
     - functional
     - The scan flops ignore their scan input while ``scan_en`` is low, but
       their setup checks on it do not depend on the enable. Holding the port
       removes those checks at the chain heads.
   * - switch leg gates held
     - functional
     - The live leg's enable is held at 1 and the other at 0, so ``fmt_clk``
       is one clock through the output NAND and no clock path runs through the
       enable flops.
   * - ``scan_mode`` = 1, ``scan_en`` = 1
     - ``shift``
     - ``scan_clk`` drives every tree and every chain shifts. The switch stays
       on its ``bc_clk`` leg through its own hold gates.
   * - ``set_max_delay 9.98 -ignore_clock_latency`` between ``hclk`` and the
       four PLL clocks, both ways, with ``set_false_path -hold``
     - functional
     - ``hclk`` is asynchronous. Every path between it and the PLL clocks ends
       on a two-flop synchronizer or on held data that a synchronized request
       or acknowledge qualifies. One ``core_clk`` period lets the held word
       settle at least one destination cycle before its qualifier leaves the
       synchronizer.
   * - ``set_max_delay 9.98 -ignore_clock_latency`` from ``rst_n`` and
       ``hresetn``, with ``set_false_path -hold``
     - functional
     - Both resets are asynchronous and reach only the reset synchronizers,
       whose bypass the case analysis removes. The bound keeps their wires
       short. Each pin has an input delay of 0 on a clock of its domain
       (``core_clk``, ``hclk``) so that the bounded paths have a start time.
       Without it the synchronizers' first stages were unconstrained.
   * - ``set_max_transition 0.5`` on the design
     - all
     - The memory views give their address and mask pins 0.04 ns, the last
       point of flat setup and hold tables, which no kit cell meets. These pins
       are held to 0.5 ns, the limit of the memories' other inputs, and are
       listed for sign-off with that reason. The flow uses copies of the
       memory views without the 0.04 ns limit.

No multicycle path is used, and no false path lies inside one clock. Because
the switch legs are held, the gating of each leg by its enable flop is never
timed. The rate change must therefore be covered by the netlist simulation of
rate switches, which checks the shortest ``fmt_clk`` pulse.

``scan_en`` is held in every mode, so its buffer tree is built for slew and
not timed against ``scan_clk``.

Scan capture
------------

Capture is not a timed mode. The specification defines three modes,
``func10g``, ``func5g`` and ``shift``, and the block has no capture mode of its
own. A capture cycle runs with ``scan_mode`` = 1 and ``scan_en`` = 0, so
``scan_clk`` clocks every tree through the test multiplexers and each flop
takes its functional data. Setup is not at risk at the 50 ns scan period, but
hold is not checked anywhere for the paths that only capture times with one
clock.

If a capture mode were added, these paths would need hold checks under
``scan_clk``, because they are asynchronous or held in the functional modes
and so carry no hold check there:

- the ``hclk`` handshake into the PLL domains (``u_ahb.hs_addr``,
  ``hs_write``, ``hs_wdata`` and ``hs_req`` into ``u_config`` and
  ``u_config.u_req_sync``),
- the handshake back to ``hclk`` (``u_config.hs_rdata``, ``hs_err`` and
  ``hs_ack`` into ``u_ahb`` and ``u_ahb.u_ack_sync``),
- the reset synchronizer chains and the reset bypass (``rst_n`` and
  ``hresetn`` to their synchronizers, ``u_clocks.u_rst_h_sync`` to
  ``u_config.u_hrst_sync``, ``u_clocks.u_rst_core_sync`` to
  ``u_ahb.u_core_rst_sync``),
- the switch enables ``u_clocks.enable_bc`` and ``enable_bc2x``, which are
  clocked on falling edges and whose leg gates are held in the functional
  modes.

Paths between ``bc_clk``, ``core_clk``, ``bc2x_clk`` and ``fmt_clk`` already
carry hold checks in the functional modes on the same trees, so a capture mode
would add little there beyond the test multiplexers' own delay.

Hand-off constraints
--------------------

The integrator receives one SDC for each mode and corner
(``build/views/sdc``), written by ``scripts/standalone_sdc.tcl`` on the final
layout. The script sources ``constraints/kingaroy_tpp.sdc`` for the mode at
that corner, with the corner's parasitics read, and records every constraint
command with its source line. It writes each command again with its objects
by name (whole buses as ``name[*]``) and with the comment that stood above it,
so every exception keeps its reason. Each port delay that counts from the mean
clock arrival becomes a number: an input adds the clock's arrival at the
reference register, late for ``-max`` and early for ``-min``, and an output
takes the other one off. For ``fmt_clk`` the arrival at its source pin
(``u_clocks.u_fmt_nand/Y``) is taken off first. The file sources nothing and
calls no procedure of any tool, and it stops on a constraint command that it
cannot write out.

``make views`` reads each file back in a fresh session. It must read without
a warning, hold the same constraints as the project SDC, and give the same
worst setup and hold slack on the routed block, except that port paths may
read less, because a plain number gets no clock reconvergence credit against
the reference register.

The timing models are written from the same constraints with the driving
cell taken out (``HANDOFF_VIEWS`` set), since a driving cell would count into
every arc.

Assumptions on the netlist
--------------------------

The constraints hold only if the netlist keeps these structures.

- Each reset synchronizer's bypass is a multiplexer whose select is
  ``scan_mode``. Synthesis must not merge it into other logic, or ``rst_n``
  stays visible past ``scan_mode`` = 0 and reaches every register that the
  reset clears.
- Each scan chain leaves through a gate that ``scan_mode`` enables, so
  ``scan_out`` is constant in the functional modes and needs no constraint
  there.
- The names of the switch cells in ``u_clocks`` stay as the specification
  lists them.

Crossings
---------

The sign-off configuration declares the four PLL clocks related and lists each
asynchronous crossing with its scheme. The reset entries apply to the
functional modes. In ``shift`` a single clock reaches every register and the
resets come from the pins.

.. list-table::
   :header-rows: 1

   * - Scheme
     - From
     - To
   * - reset
     - ``rst_n``
     - ``u_clocks.u_rst_bc_sync``, ``u_rst_core_sync``, ``u_rst_fmt_sync``
   * - reset
     - ``hresetn``
     - ``u_clocks.u_rst_h_sync``
   * - reset
     - ``u_clocks.u_rst_h_sync``
     - ``u_config.u_hrst_sync``
   * - reset
     - ``u_clocks.u_rst_core_sync``
     - ``u_ahb.u_core_rst_sync``
   * - synchronizer
     - ``u_ahb.hs_req``
     - ``u_config.u_req_sync``
   * - synchronizer
     - ``u_config.hs_ack``
     - ``u_ahb.u_ack_sync``
   * - qualified
     - ``u_ahb.hs_addr``, ``hs_write``, ``hs_wdata``
     - core registers, after ``u_req_sync``
   * - qualified
     - ``u_config.hs_rdata``, ``hs_err``
     - ``hclk`` registers, after ``u_ack_sync``
