`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 50.0;
  // the walking one of chain k sits at bit 8 + 3k of a zero prefix, so that
  // two chains of one length that were exchanged still differ
  localparam int PREFIX = 64;
  localparam int MARGIN = 16;
  localparam int REPORTED = 4;

  logic         scan_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire  [111:0] ser_word;
  wire          ser_valid;
  wire          ser_first;
  wire  [31:0]  ahb_rdata;
  wire          ahb_readyout;
  wire          ahb_resp;

  kingaroy_tpp dut (
    .bc_clk       (1'b0),
    .core_clk     (1'b0),
    .bc2x_clk     (1'b0),
    .hclk         (1'b0),
    .scan_clk     (scan_clk),
    .rst_n        (1'b1),
    .hresetn      (1'b1),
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
    .ahb_ready    (1'b1),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int flush;

  // flush ones through every chain, then the prefix and 0011 repeated
  function automatic logic stimulus(int chain, int cycle);
    int bit_index;
    if (cycle < flush) begin
      return 1'b1;
    end
    bit_index = cycle - flush;
    if (bit_index < PREFIX) begin
      return bit_index == 8 + 3 * chain;
    end
    return ((bit_index - PREFIX) % 4) >= 2;
  endfunction

  task automatic read_chains(string path);
    int file;
    int index;
    int chain_length;
    int inversion;
    int fields;
    bit seen [CHAINS];
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open chain list %s", path);
    end
    for (int line = 0; line < CHAINS; line++) begin
      fields = $fscanf(file, "%d %d %d\n", index, chain_length, inversion);
      if (fields != 3) begin
        $fatal(1, "chain list %s: line %0d unreadable", path, line + 1);
      end
      if (index < 0 || index >= CHAINS || seen[index] || chain_length < 1 || inversion > 1 || inversion < 0) begin
        $fatal(1, "chain list %s: bad line %0d %0d %0d", path, index, chain_length, inversion);
      end
      seen[index] = 1'b1;
      length[index] = chain_length;
      invert[index] = inversion[0];
    end
    if ($fscanf(file, "%d", index) == 1) begin
      $fatal(1, "chain list %s holds more than %0d chains", path, CHAINS);
    end
    $fclose(file);
  endtask

  initial begin
    string path;
    int cycles;
    int errors [CHAINS];
    int measured [CHAINS];
    int failed;
    logic expected;
    logic observed;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    read_chains(path);
    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
      errors[chain] = 0;
      measured[chain] = -1;
    end
    flush = longest + MARGIN;
    cycles = flush + longest + PREFIX + MARGIN;
    $display("shifting %0d cycles, longest chain %0d", cycles, longest);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // scan_out now shows what the last flop took at the previous edge
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain];
        if (cycle >= flush && measured[chain] < 0 && observed === logic'(invert[chain])) begin
          measured[chain] = cycle - flush;
        end
        if (cycle < length[chain]) begin
          continue;
        end
        expected = stimulus(chain, cycle - length[chain]) ^ invert[chain];
        if (observed !== expected) begin
          if (errors[chain] < REPORTED) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, observed, expected);
          end
          errors[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(chain, cycle);
      end
      #(PERIOD / 2) scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d inverted %0d measured %0d errors %0d",
               chain, length[chain], invert[chain], measured[chain], errors[chain]);
      if (errors[chain] > 0) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $fatal(1, "scan shift failed on %0d of %0d chains", failed, CHAINS);
    end
    $display("scan shift passed on %0d chains", CHAINS);
    $finish;
  end

endmodule
