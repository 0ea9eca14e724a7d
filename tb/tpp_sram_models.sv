// Behavioural models of the two kit macros, quiet on every access. Inputs are
// registered at the rising edge, writes land and reads appear after the
// falling edge, and read data turns invalid 1 ns after the next rising edge.
// A port 1 read of the word that port 0 writes in the same cycle returns a
// corrupted value, as the macro does.

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout         vccd1,
  inout         vssd1,
`endif
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  logic [31:0] mem [512];
  logic        csb0_q, web0_q, csb1_q;
  logic [3:0]  wmask0_q;
  logic [8:0]  addr0_q, addr1_q;
  logic [31:0] din0_q;
  logic [31:0] dout0_q, dout1_q;

  assign dout0 = dout0_q;
  assign dout1 = dout1_q;

  initial begin
    for (int i = 0; i < 512; i++) mem[i] = $urandom;
    dout0_q = $urandom;
    dout1_q = $urandom;
  end

  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
    dout0_q  <= #1 $urandom;
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
    dout1_q <= #1 $urandom;
  end

  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (int b = 0; b < 4; b++)
        if (wmask0_q[b]) mem[addr0_q][8*b +: 8] <= din0_q[8*b +: 8];
    end else if (!csb0_q) begin
      dout0_q <= #1 mem[addr0_q];
    end
  end

  // collision: port 1 reads the word being written
  always @(negedge clk1) begin
    if (!csb1_q) begin
      if (!csb0_q && !web0_q && addr0_q == addr1_q)
        dout1_q <= #1 mem[addr1_q] ^ ($urandom | 1);
      else
        dout1_q <= #1 mem[addr1_q];
    end
  end

endmodule

module sky130_sram_1kbyte_1rw1r_8x1024_8 (
`ifdef USE_POWER_PINS
  inout        vccd1,
  inout        vssd1,
`endif
  input        clk0,
  input        csb0,
  input        web0,
  input  [0:0] wmask0,
  input  [9:0] addr0,
  input  [7:0] din0,
  output [7:0] dout0,
  input        clk1,
  input        csb1,
  input  [9:0] addr1,
  output [7:0] dout1
);

  logic [7:0] mem [1024];
  logic       csb0_q, web0_q, csb1_q;
  logic [0:0] wmask0_q;
  logic [9:0] addr0_q, addr1_q;
  logic [7:0] din0_q;
  logic [7:0] dout0_q, dout1_q;

  assign dout0 = dout0_q;
  assign dout1 = dout1_q;

  initial begin
    for (int i = 0; i < 1024; i++) mem[i] = 8'($urandom);
    dout0_q = 8'($urandom);
    dout1_q = 8'($urandom);
  end

  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
    dout0_q  <= #1 8'($urandom);
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
    dout1_q <= #1 8'($urandom);
  end

  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      if (wmask0_q[0]) mem[addr0_q] <= din0_q;
    end else if (!csb0_q) begin
      dout0_q <= #1 mem[addr0_q];
    end
  end

  // collision: port 1 reads the word being written
  always @(negedge clk1) begin
    if (!csb1_q) begin
      if (!csb0_q && !web0_q && addr0_q == addr1_q)
        dout1_q <= #1 mem[addr1_q] ^ 8'($urandom | 1);
      else
        dout1_q <= #1 mem[addr1_q];
    end
  end

endmodule
