# ports and their clocks, inputs compared by their setup and hold
# constraints, outputs by their latest and earliest clock-to-output times
set cases {
  dig_sample[0]    input  bc_clk
  dig_sample[143]  input  bc_clk
  dig_sample[287]  input  bc_clk
  dig_bcr          input  bc_clk
  ser_word[0]      output fmt_clk
  ser_word[55]     output fmt_clk
  ser_word[111]    output fmt_clk
  ser_valid        output fmt_clk
  ser_first        output fmt_clk
  ahb_addr[0]      input  hclk
  ahb_wdata[31]    input  hclk
  ahb_sel          input  hclk
  ahb_rdata[0]     output hclk
  ahb_rdata[31]    output hclk
  ahb_readyout     output hclk
  rst_n            input  core_clk
  hresetn          input  hclk
}

# the resets' bound of one core_clk period is a path exception, which a
# Liberty model cannot hold. The flat side takes it back for setup, so both
# sides time the same clocked check at the reset synchronizers.
set bounded_resets {rst_n hresetn}
