# one PLL gives these four, with rising edges aligned every 49.9 ns
related_clocks = [["bc_clk", "core_clk", "bc2x_clk", "fmt_clk"]]

# modes: the SDC takes everything that differs between them from SIGNOFF_MODE
[[mode]]
name = "func10g"
sdc = ["constraints/kingaroy_tpp.sdc"]

[[mode]]
name = "func5g"
sdc = ["constraints/kingaroy_tpp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kingaroy_tpp.sdc"]

# memories: run-time views of the flow, with antenna gate area on the inputs
# and without the 0.04 ns limit on the address and mask pins
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "build/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib = "build/flow/sram/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib"

# the tester drives and strobes every pin on scan_clk, a fifth of the period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# clock control at the switch, not port timing
[[timing.offset]]
name = ["u_clocks.enable_bc*"]
reason = "the two switch enable flops are clocked on the falling edge of their own leg at the switch inputs, ahead of every tree, so that a change of leg lands while that leg is low and never cuts a fmt_clk pulse (specification, Clocks); their two delay cells only move the change later inside the low phase"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the memory views list 0.04 ns, the last point of their flat setup and hold tables, which no kit cell drives; the SDC holds these pins to 0.5 ns, the limit of the memories' other inputs"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clocks.u_rst_bc_sync.*", "u_clocks.u_rst_core_sync.*", "u_clocks.u_rst_fmt_sync.*"]
modes = ["func10g", "func5g"]
reason = "outside pin; each PLL domain asserts and releases it through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_clocks.u_rst_h_sync.*"]
modes = ["func10g", "func5g"]
reason = "outside pin; the hclk domain asserts it at once and releases it through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clocks.u_rst_h_sync.*"]
to = ["u_config.u_hrst_sync.*"]
modes = ["func10g", "func5g"]
reason = "the hclk reset clears the core side of the AHB handshake through a core_clk synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clocks.u_rst_core_sync.*"]
to = ["u_ahb.u_core_rst_sync.*"]
modes = ["func10g", "func5g"]
reason = "the core reset clears the hclk side of the AHB handshake through an hclk synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.hs_req"]
to = ["u_config.u_req_sync.*"]
reason = "AHB request into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.hs_ack"]
to = ["u_ahb.u_ack_sync.*"]
reason = "core acknowledge back into the hclk domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hs_addr", "u_ahb.hs_write", "u_ahb.hs_wdata"]
reason = "address and write data are held in hclk registers from the request until the acknowledge returns, and the core takes them only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.hs_rdata", "u_config.hs_err"]
reason = "read data and the error flag are held in core registers from the acknowledge until the next request, and the slave takes them only after its acknowledge synchronizer"

# netlist structure
[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "the slave starts a transfer on HTRANS[1] alone and serves SEQ and NONSEQ alike"

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are added after the floorplan, so functional comparison holds scan_en and scan_mode low"

# coverage
[[coverage.exclude]]
module = "tpp_ahb_slave"
text = ["default: begin"]
reason = "the phase register resets to PHASE_IDLE and loads only the five named codes, so no input leads to the default arm"

[[coverage.exclude]]
module = "tpp_config"
text = ["default: begin"]
reason = "the handshake state resets to ST_IDLE and loads only the six named codes, so no input leads to the default arm"
