DESIGN = kingaroy_tpp
LANES ?= 6
THREADS ?= 8

# kit
PDK_ROOT ?= /opt/pdk
SC_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
TECH_LEF = $(SC_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
SC_LEF = $(SC_DIR)/lef/sky130_fd_sc_hd.lef
SLOW_LIB = $(SC_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# synthesis
# folder of the sign-off helper that the constraints source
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
PLACE_DENSITY = 0.40
MAX_FANOUT = 20
