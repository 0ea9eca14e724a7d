// Behavioural models of the two kit macros, quiet on every access. Inputs are
// registered at the rising edge, writes land and reads appear after the
// falling edge, and read data turns invalid 1 ns after the next rising edge.
// A port 1 read of the word that port 0 writes in the same cycle returns a
// corrupted value, as the macro does.
//
// Each model draws its initial contents and its invalid read data from a
// random stream of its own (tpp_model_pkg::stream_seed), so that the bench's
// stimulus for a seed does not depend on how often the memory clocks run.
//
// A port keeps the word line of its last selected edge on until its next
// rising edge, so a port whose clock stops after an access keeps that row
// open (Kingaroy-TPP specification, Memories). tpp_open_row_check fails the
// run when, at a later edge, the other port writes into that row, or reads
// from a row that is held open by a write.

module tpp_open_row_check #(
  parameter int ADDR        = 9,
  parameter int COLUMN_BITS = 2
) (
  input logic            clk0,
  input logic            csb0,
  input logic            web0,
  input logic [ADDR-1:0] addr0,
  input logic            clk1,
  input logic            csb1,
  input logic [ADDR-1:0] addr1
);

  bit            open0 = 0;
  bit            open1 = 0;
  bit            write0 = 0;
  bit [ADDR-1:0] word0 = '0;
  bit [ADDR-1:0] word1 = '0;
  realtime       edge0 = -1000.0;
  realtime       edge1 = -1000.0;

  always @(posedge clk0) begin
    open0  = (csb0 === 1'b0);
    write0 = (web0 === 1'b0);
    word0  = addr0;
    edge0  = $realtime;
  end

  always @(posedge clk1) begin
    open1 = (csb1 === 1'b0);
    word1 = addr1;
    edge1 = $realtime;
  end

  // judged at the falling edge that follows an access, when every rising
  // edge of the same instant has been seen; a row opened more than 1 ns
  // before the access belongs to an earlier edge. A write that meets a row
  // that the other port holds open, or a read that meets a row that the
  // other port is still writing, fails the run. A read that meets a row
  // that the other port holds open after a read is only counted: both ports
  // read, as they do at every edge that they share.
  always @(negedge clk0) begin
    if (tpp_model_pkg::memory_check_on && open0 && open1 && edge1 < edge0 - 1.0 &&
        (word0 >> COLUMN_BITS) == (word1 >> COLUMN_BITS)) begin
      if (write0)
        tpp_model_pkg::memory_fail($sformatf(
          "%m: port 0 writes word %0d at %0.3f ns, in row %0d, which port 1 holds open since its read of word %0d at %0.3f ns",
          word0, edge0, word0 >> COLUMN_BITS, word1, edge1));
      else
        tpp_model_pkg::open_row_reads++;
    end
  end

  always @(negedge clk1) begin
    if (tpp_model_pkg::memory_check_on && open1 && open0 && edge0 < edge1 - 1.0 &&
        (word0 >> COLUMN_BITS) == (word1 >> COLUMN_BITS)) begin
      if (write0)
        tpp_model_pkg::memory_fail($sformatf(
          "%m: port 1 reads word %0d at %0.3f ns, in row %0d, which port 0 is still writing since its write of word %0d at %0.3f ns",
          word1, edge1, word1 >> COLUMN_BITS, word0, edge0));
      else
        tpp_model_pkg::open_row_reads++;
    end
  end

endmodule

// 512 words of 32 bits; a row holds four words (a 4:1 column multiplexer),
// so the row is the address without its two low bits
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
  longint unsigned stream;

  assign dout0 = dout0_q;
  assign dout1 = dout1_q;

  function automatic bit [31:0] draw();
    stream += 64'h9E37_79B9_7F4A_7C15;
    return 32'(tpp_model_pkg::stream_mix(stream));
  endfunction

  initial begin
    stream = tpp_model_pkg::stream_seed($sformatf("%m"));
    for (int i = 0; i < 512; i++) mem[i] = draw();
    dout0_q = draw();
    dout1_q = draw();
  end

  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
    dout0_q  <= #1 draw();
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
    dout1_q <= #1 draw();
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
        dout1_q <= #1 mem[addr1_q] ^ (draw() | 1);
      else
        dout1_q <= #1 mem[addr1_q];
    end
  end

  tpp_open_row_check #(.ADDR(9), .COLUMN_BITS(2)) u_open_rows (
    .clk0 (clk0), .csb0 (csb0), .web0 (web0), .addr0 (addr0),
    .clk1 (clk1), .csb1 (csb1), .addr1 (addr1)
  );

endmodule

// 1024 words of 8 bits; a row holds eight words (an 8:1 column multiplexer)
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
  longint unsigned stream;

  assign dout0 = dout0_q;
  assign dout1 = dout1_q;

  function automatic bit [7:0] draw();
    stream += 64'h9E37_79B9_7F4A_7C15;
    return 8'(tpp_model_pkg::stream_mix(stream));
  endfunction

  initial begin
    stream = tpp_model_pkg::stream_seed($sformatf("%m"));
    for (int i = 0; i < 1024; i++) mem[i] = draw();
    dout0_q = draw();
    dout1_q = draw();
  end

  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
    dout0_q  <= #1 draw();
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
    dout1_q <= #1 draw();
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
        dout1_q <= #1 mem[addr1_q] ^ (draw() | 8'd1);
      else
        dout1_q <= #1 mem[addr1_q];
    end
  end

  tpp_open_row_check #(.ADDR(10), .COLUMN_BITS(3)) u_open_rows (
    .clk0 (clk0), .csb0 (csb0), .web0 (web0), .addr0 (addr0),
    .clk1 (clk1), .csb1 (csb1), .addr1 (addr1)
  );

endmodule
