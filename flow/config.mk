DESIGN = kingaroy_tpp
LANES ?= 6
THREADS ?= 6

# kit
PDK_ROOT ?= /opt/pdk
SC_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
TECH_LEF = $(SC_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
SC_LEF = $(SC_DIR)/lef/sky130_fd_sc_hd.lef
SLOW_LIB = $(SC_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# synthesis
# folder of the sign-off procedures that the constraints source
SDC_READ_DIR = /opt/signoff
# scan and enable flops are barred, so that every register maps to a plain
# flop and the scan swap has one twin for each
DONT_USE = sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* \
           sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*

# floorplan
CORE_UTILIZATION = 56
ASPECT_RATIO = 4
CORE_MARGIN = 10
MACRO_HALO = 10
NORTH_CHANNEL = 60
SOUTH_CHANNEL = 40
WEST_GAP = 60
NORTH_BAND = 60
SOUTH_BAND = 80
MIDDLE_BAND_MIN = 200
# sram top edges sit 0.8 um above a multiple of 6.9 um, which routed cleanly
MACRO_TOP_PITCH = 6.9
MACRO_TOP_OFFSET = 0.8
SER_PIN_SPAN = 240
CHANNEL_BLOCKAGE = 1
PIN_HOR_LAYER = met3
PIN_VER_LAYER = met2
MIN_ROUTING_LAYER = met1
MAX_ROUTING_LAYER = met4

# power grid
POWER_NET = VDD
GROUND_NET = VSS
RAIL_WIDTH = 0.48
MET4_STRAP_WIDTH = 1.6
MET4_STRAP_PITCH = 56.0
MET4_STRAP_OFFSET = 13.6
MET5_STRAP_WIDTH = 1.6
MET5_STRAP_PITCH = 56.0
MET5_STRAP_OFFSET = 13.6

# taps
TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
TAP_DISTANCE = 14

# scan
SCAN_CHAINS = 16

# placement
# conb_1 and and2_0 break npc.2 beside some neighbours (o21ai_0, a32oi_1,
# the small buffers), so each keeps a site free on either side
PADDED_MASTERS = sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0
# the core is 18% full, so at a lower target the placer spreads each unit's
# logic over the bands and its wires need more repeaters: 0.6 against 0.4 cut
# the cells after the tree by 2.5% and gained 0.4 ns of setup there
PLACE_DENSITY = 0.60
MAX_FANOUT = 20
# 1 keeps the buffers and sizes of the timing repairs on ideal clocks during
# placement, 0 leaves setup to the repair after the tree
PLACE_TIMING_REPAIR = 1
# room between the serializer's output registers, which sit above their pins
# and a little beyond them on each side
PORT_REGISTER_GAP = 6
PORT_REGISTER_MARGIN = 100
# port buffers stay as placed, so they are sized for the output load and wire
PORT_BUFFER_CELL = sky130_fd_sc_hd__buf_4

# clock trees
FAST_LIB = $(SC_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB = $(SC_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CTS_TARGET = 3.5
CTS_SPINE_PITCH = 1000
CTS_REGIONS_PER_STAGE = 2
CTS_MIN_TAP_SINKS = 3
# a gate's small group of registers joins a copy of the gate across a macro
# row where its own band's nearest copy is more than 3 regions farther
CTS_GATE_CROSSING = 3
CTS_SPINE_SPREAD = 20
# port buffer of scan_clk beside the multiplexers, 0.05 ns sooner at the slow
# corner than a clkbuf_16
CTS_SCAN_CLOCK_BUFFER = sky130_fd_sc_hd__buf_8
# the multiplexers' and the switch's output NAND drives the first stage of
# each band's trunk itself; a lead inverter would add a stage
CTS_SPINE_LEAD_CELL =
# express trunk to the middle of each clock's regions, a stage every 1,000 um
CTS_FEED = middle
CTS_TRUNK_PITCH = 1000
# spines of their own along the bands beyond the macro rows
CTS_BAND_SPINES = 1
CTS_SPINE_CELL = sky130_fd_sc_hd__clkinv_16
# register taps drive only the root buffer of their tree, which stands beside
# them; gate taps drive their gates
CTS_TAP_CELL = sky130_fd_sc_hd__clkbuf_4
CTS_TAP_INVERTER = sky130_fd_sc_hd__clkinv_2
CTS_GATE_TAP_CELL = sky130_fd_sc_hd__clkbuf_16
CTS_GATE_TAP_INVERTER = sky130_fd_sc_hd__clkinv_8
# after the trees are built, a register tap takes over its tree's root
CTS_TAP_ROOT_CELL = sky130_fd_sc_hd__clkbuf_16
CTS_TAP_ROOT_INVERTER = sky130_fd_sc_hd__clkinv_8
# a gate tap on a true stretch whose gates come latest is taken out, and its
# gates hang on the spine
CTS_GATES_ON_SPINE = 1
# estimated slew at the slow corner past which a tree net is split between
# its driver and a copy, or a tap gives its tree's root back; sign-off's
# extraction reads such nets about 25% slower than the flow's
CTS_SPLIT_SLEW = 0.32
# the multiplexers' NAND pair falls 0.35 ns sooner than a mux2 at the slow
# corner, which the enables' delay takes up
CTS_ENABLE_DELAY_CELLS = sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1
CTS_ROOT_BUFFER = sky130_fd_sc_hd__clkbuf_16
CTS_BUFFERS = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
CTS_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
# slew at the registers at the slow corner, for about 0.14 ns at the typical one
CTS_MAX_SLEW = 0.22
# pad cells with their delay in place at the slow corner, largest first, each
# rising and falling within 0.03 ns of each other, so that pads leave the
# high phase as the clock entry gives it
CTS_PAD_CELLS = sky130_fd_sc_hd__clkdlybuf4s50_2 0.95 sky130_fd_sc_hd__clkdlybuf4s25_1 0.60 sky130_fd_sc_hd__clkdlybuf4s15_1 0.36 sky130_fd_sc_hd__clkbuf_2 0.15
CTS_INVERTED_PAD_CELLS = $(CTS_PAD_CELLS)
CTS_PAD_ROUNDS = 16
CLOCK_INSERTION_LIMIT = 4.5
CLOCK_SKEW_LIMIT = 0.6

# repair after the tree; the probe buffer's metal lies on the rails, so the
# router shorts it
REPAIR_DONT_USE = $(DONT_USE) sky130_fd_sc_hd__probec_*
# the placement estimates read the slack of the worst paths 0.04 ns over
# sign-off's on average, with a spread (sigma) of 0.14 ns and at most 0.42 ns,
# mostly from long nets that route on met1 and met2 through the channels
# (r29 estimates); setup is repaired with the mean and 2.5 sigma in hand
SETUP_MARGIN = 0.4
HOLD_MARGIN = 0.1
# on the global routes only new misses are mended, and the rows are fuller
ROUTE_HOLD_MARGIN = 0.05
# tighter bounds that the layout stages repair to, on paths that must keep
# slack beyond the general margin; sign-off never reads them
REPAIR_MARGINS = flow/repair_margins.sdc
# percent of each slew and capacitance limit kept for the routes to come
SLEW_MARGIN = 20
CAP_MARGIN = 20

# routing
CLOCK_MIN_ROUTING_LAYER = met3
CLOCK_MAX_ROUTING_LAYER = met4
GLOBAL_ROUTE_ADJUSTMENTS =
DIODE_CELL = sky130_fd_sc_hd__diode_2
# percent below the antenna ratios that the routed repair aims at
ANTENNA_MARGIN = 50
# percent below the antenna ratios, read without the diodes' own area as
# sign-off reads them, that nets with diodes are kept
ANTENNA_SIGNOFF_MARGIN = 10
# memory pins that get a diode beside them in the eco stage: sign-off credits
# no diffusion where the route climbs to the pin's layer and back between the
# driver and the pin, which the flow's checker credits (run s13)
ANTENNA_DIODE_PINS = g_lane[1].u_lane.u_avg_ram.u_macro/addr0[4]
DETAIL_ROUTE_ITERATIONS = 64

# edits of the routed database: area and power taken back on paths with
# slack, keeping this much setup slack at ss on the flow's extraction, which
# reads the worst paths 0.10 ns under sign-off's on average (r29 estimates);
# then the clock pads trimmed on extracted wires to this latest register
# arrival at ss in shift, each point landing at most the allowance below it,
# then the committed repairs in shift and in func10g
RECOVER_EDITS = flow/eco/recover.tcl
RECOVER_SETUP_MARGIN = 0.10
CLOCK_TRIM_LIMIT = 4.30
CLOCK_TRIM_ALLOWANCE = 0.25
CLOCK_TRIM_EDITS = flow/eco/clock_trim.tcl
ECO_EDITS = flow/eco/repairs.tcl
ECO_SHIFT_EDITS = flow/eco/repairs_shift.tcl
ECO_LIMITS_EDITS = flow/eco/limits_shift.tcl

# fill and final files
FILL_CELLS = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
PHYSICAL_CELLS = $(FILL_CELLS) $(TAP_CELL)
EXTRACTION_RULES = slow $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
                   typical $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
                   fast $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
SC_GDS = $(SC_DIR)/gds/sky130_fd_sc_hd.gds
LAYER_MAP = $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
