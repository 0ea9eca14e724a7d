`timescale 1ns/1fs

module reset_tb;

  localparam realtime CORE_PERIOD = 9.98;
  localparam realtime BC_PERIOD = 24.95;
  localparam realtime BC2X_PERIOD = 12.475;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime END_TIME = 5000.0;
  // outputs are judged from this many periods after a reset pin rises, which
  // covers the two-flop synchronizer and the first clocks out of reset
  localparam int SETTLE_PERIODS = 4;

  logic core_clk = 1'b1;
  logic bc_clk = 1'b1;
  logic bc2x_clk = 1'b1;
  logic hclk = 1'b1;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  wire [111:0] ser_word;
  wire         ser_valid;
  wire         ser_first;
  wire [31:0]  ahb_rdata;
  wire         ahb_readyout;
  wire         ahb_resp;
  wire [15:0]  scan_out;

  kingaroy_tpp dut (
    .bc_clk       (bc_clk),
    .core_clk     (core_clk),
    .bc2x_clk     (bc2x_clk),
    .hclk         (hclk),
    .scan_clk     (1'b0),
    .rst_n        (rst_n),
    .hresetn      (hresetn),
    .dig_sample   (288'd0),
    .dig_bcr      (1'b0),
    .ser_word     (ser_word),
    .ser_valid    (ser_valid),
    .ser_first    (ser_first),
    .ahb_sel      (1'b0),
    .ahb_addr     (16'd0),
    .ahb_trans    (2'd0),
    .ahb_write    (1'b0),
    .ahb_size     (3'd0),
    .ahb_wdata    (32'd0),
    .ahb_ready    (1'b0),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // every clock rises at 0, and the pll clocks rise together every 49.9 ns
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(BC_PERIOD / 2) bc_clk = ~bc_clk;
  always #(BC2X_PERIOD / 2) bc2x_clk = ~bc2x_clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  realtime rst_n_length = 200.0;
  realtime hresetn_length = 100.0;
  realtime pll_from;
  realtime ahb_from;
  int pll_errors = 0;
  int ahb_errors = 0;
  int samples = 0;

  initial begin
    void'($value$plusargs("rst_n_ns=%f", rst_n_length));
    void'($value$plusargs("hresetn_ns=%f", hresetn_length));
    pll_from = rst_n_length + SETTLE_PERIODS * BC_PERIOD;
    ahb_from = hresetn_length + SETTLE_PERIODS * HCLK_PERIOD;
    $display("rst_n low for %0.3f ns, hresetn low for %0.3f ns", rst_n_length, hresetn_length);
    $display("ser_valid and ser_first judged from %0.3f ns, ahb_readyout and ahb_resp from %0.3f ns",
             pll_from, ahb_from);
    fork
      #(rst_n_length) rst_n = 1'b1;
      #(hresetn_length) hresetn = 1'b1;
    join
  end

  // sample between clock edges, every nanosecond
  initial begin
    #0.5;
    while ($realtime < END_TIME) begin
      samples++;
      if ($realtime >= pll_from) begin
        if ($isunknown({ser_valid, ser_first})) begin
          if (pll_errors < 8) begin
            $display("%0.3f ns: ser_valid %b ser_first %b", $realtime, ser_valid, ser_first);
          end
          pll_errors++;
        end else if (ser_valid !== 1'b0) begin
          if (pll_errors < 8) begin
            $display("%0.3f ns: ser_valid high without a valid crossing", $realtime);
          end
          pll_errors++;
        end
      end
      if ($realtime >= ahb_from && $isunknown({ahb_readyout, ahb_resp})) begin
        if (ahb_errors < 8) begin
          $display("%0.3f ns: ahb_readyout %b ahb_resp %b", $realtime, ahb_readyout, ahb_resp);
        end
        ahb_errors++;
      end
      #1.0;
    end
    $display("%0d samples, %0d failed on ser_valid or ser_first, %0d on ahb_readyout or ahb_resp",
             samples, pll_errors, ahb_errors);
    if (pll_errors > 0 || ahb_errors > 0) begin
      $fatal(1, "reset left a control output unknown or wrong");
    end
    $display("reset passed");
    $finish;
  end

endmodule
