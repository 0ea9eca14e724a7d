module tpp_sram_1024x8 (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       p0_enable,
  input  logic       p0_write,
  input  logic [9:0] p0_addr,
  input  logic [7:0] p0_wdata,
  output logic [7:0] p0_rdata,
  input  logic       p1_enable,
  input  logic [9:0] p1_addr,
  output logic [7:0] p1_rdata
);

  // each port is clocked at the edges that select it and at the edge after
  // an access, which deselects it: with its clock held low the macro keeps
  // the word line of the last access on, so a port 1 read of a word that
  // port 0 is still writing, or a port 0 write into a row that port 1 still
  // reads, would meet the other access
  logic port0_written;
  logic port1_read;
  logic port0_clock_enable;
  logic port1_clock_enable;
  logic port0_clock;
  logic port1_clock;

  always_ff @(posedge clk) begin
    port0_written <= p0_enable & p0_write;
    port1_read    <= p1_enable;
  end

  assign port0_clock_enable = p0_enable | port0_written;
  assign port1_clock_enable = p1_enable | port1_read;

  tpp_clock_gate u_port0_gate (
    .clk     (clk),
    .enable  (port0_clock_enable),
    .scan_en (scan_en),
    .gclk    (port0_clock)
  );

  tpp_clock_gate u_port1_gate (
    .clk     (clk),
    .enable  (port1_clock_enable),
    .scan_en (scan_en),
    .gclk    (port1_clock)
  );

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (port0_clock),
    .csb0   (~p0_enable),
    .web0   (~p0_write),
    .wmask0 (1'b1),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (port1_clock),
    .csb1   (~p1_enable),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

endmodule
