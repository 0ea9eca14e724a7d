module tpp_sum_formatter #(
  parameter int LANES = 6
) (
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                clk_bc,
  input  logic                rst_bc_n,
  input  logic                clk_fmt,
  input  logic                rst_fmt_n,
  input  logic                scan_en,
  input  logic [2:0]          slot,
  input  logic                locked,
  input  logic                copy_valid,
  input  logic [11:0]         core_bunch,
  input  logic [LANES-1:0]    pk_valid,
  input  logic [LANES-1:0]    pk_crossing_b,
  input  logic [LANES-1:0]    pk_pair,
  input  logic [20*LANES-1:0] pk_et,
  input  logic                rate,
  input  logic                bc_toggle,
  output logic                fmt_sel_bc2x,
  output logic [111:0]        ser_word,
  output logic                ser_valid,
  output logic                ser_first
);

  localparam int TOWERS = 4 * LANES;
  localparam int ET_BITS = 7 * TOWERS;
  localparam int SUM_BITS = 9 * LANES;
  localparam int SLOW_MARKER = SUM_BITS + TOWERS;

  // the pair order identifies each result, so the crossing flag is unused
  logic unused_crossing_b;

  assign unused_crossing_b = ^pk_crossing_b;

  // slot decode
  // a load decoded in slot s acts at the edge of slot s+1, so crossing A
  // reaches the central register at the edge of slot 0 and the gather register
  // at the edge of slot 3, and crossing B at the edges of slots 3 and 1
  logic flag_load;
  logic central_load;
  logic gather_load;

  assign flag_load = locked && (slot == 3'd1 || slot == 3'd3);
  assign central_load = locked && (slot == 3'd4 || slot == 3'd2);
  assign gather_load = locked && (slot == 3'd2 || slot == 3'd0);

  // crossing flags, six loads deep to meet the central load
  logic [5:0] flag_valid;
  logic [5:0] flag_marker;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      flag_valid <= '0;
    end else if (flag_load) begin
      flag_valid <= {flag_valid[4:0], copy_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    if (flag_load) begin
      flag_marker <= {flag_marker[4:0], core_bunch == 12'd0};
    end
  end

  // lane registers, placed in the south band under each lane
  logic [ET_BITS-1:0] lane_et7;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [13:0] et7;
    logic        pair0_clk;
    logic        pair1_clk;
    logic [13:0] pair0_et7;
    logic [13:0] pair1_et7;

    for (genvar side = 0; side < 2; side++) begin : g_side
      logic [9:0] et;

      assign et = pk_et[20*lane+10*side +: 10];
      assign et7[7*side +: 7] = (|et[9:7]) ? 7'd127 : et[6:0];
    end

    tpp_clock_gate u_pair0_gate (
      .clk     (clk_core),
      .enable  (pk_valid[lane] && !pk_pair[lane]),
      .scan_en (scan_en),
      .gclk    (pair0_clk)
    );

    tpp_clock_gate u_pair1_gate (
      .clk     (clk_core),
      .enable  (pk_valid[lane] && pk_pair[lane]),
      .scan_en (scan_en),
      .gclk    (pair1_clk)
    );

    always_ff @(posedge pair0_clk) begin
      pair0_et7 <= et7;
    end

    always_ff @(posedge pair1_clk) begin
      pair1_et7 <= et7;
    end

    assign lane_et7[28*lane +: 28] = {pair1_et7, pair0_et7};
  end

  // central assembly
  logic               central_clk;
  logic [ET_BITS-1:0] central_et7;
  logic               central_marker;
  logic               central_valid;

  tpp_clock_gate u_central_gate (
    .clk     (clk_core),
    .enable  (central_load || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (central_clk)
  );

  always_ff @(posedge central_clk) begin
    central_et7 <= lane_et7;
    central_marker <= flag_marker[5];
  end

  always_ff @(posedge central_clk) begin
    if (!rst_core_n) begin
      central_valid <= 1'b0;
    end else begin
      central_valid <= flag_valid[5];
    end
  end

  // sums and hit map
  logic [SUM_BITS-1:0] sum;
  logic [TOWERS-1:0]   hit;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sum
    assign sum[9*lane +: 9] = 9'(central_et7[28*lane +: 7])
                            + 9'(central_et7[28*lane+7 +: 7])
                            + 9'(central_et7[28*lane+14 +: 7])
                            + 9'(central_et7[28*lane+21 +: 7]);
  end

  for (genvar tower = 0; tower < TOWERS; tower++) begin : g_hit
    assign hit[tower] = |central_et7[7*tower +: 7];
  end

  // packing, parity bit at 0
  logic [222:0] fast_frame;
  logic [222:0] slow_frame;

  always_comb begin
    fast_frame = '0;
    fast_frame[ET_BITS-1:0] = central_et7;
    fast_frame[ET_BITS +: SUM_BITS] = sum;
    fast_frame[222] = central_marker;
  end

  always_comb begin
    slow_frame = '0;
    slow_frame[SUM_BITS-1:0] = sum;
    slow_frame[SUM_BITS +: TOWERS] = hit;
    slow_frame[SLOW_MARKER] = central_marker;
  end

  logic [222:0] packed_frame;
  logic         packed_slow;
  logic         packed_valid;

  always_ff @(posedge clk_core) begin
    packed_frame <= rate ? slow_frame : fast_frame;
    packed_slow <= rate;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      packed_valid <= 1'b0;
    end else begin
      packed_valid <= central_valid;
    end
  end

  // parity
  // a 5.12 Gb/s frame is 0 outside its fields, so one xor over the packed
  // frame serves both formats
  logic         parity;
  logic [223:0] gather_next;

  assign parity = ^packed_frame;

  always_comb begin
    gather_next = {1'b0, packed_frame};
    if (packed_slow) begin
      gather_next[SLOW_MARKER+1] = parity;
    end else begin
      gather_next[223] = parity;
    end
  end

  // gather register, the core side of the hand-over
  logic         gather_clk;
  logic [223:0] gather_word;
  logic         gather_valid;

  tpp_clock_gate u_gather_gate (
    .clk     (clk_core),
    .enable  (gather_load || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_word <= gather_next;
  end

  always_ff @(posedge gather_clk) begin
    if (!rst_core_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= packed_valid;
    end
  end

  // hand-over register
  logic [223:0] hand_word;
  logic         hand_valid;
  logic         rate_request;

  // these copies have no reset, so the core-to-bc pair stays register to
  // register, and their sources are reset in the core
  always_ff @(posedge clk_bc) begin
    hand_word <= gather_word;
    hand_valid <= gather_valid;
    rate_request <= rate;
  end

  // rate change
  // the output counts a frame valid only while the requested rate is the
  // output's rate, so the select follows the request one edge later, as the
  // output takes an invalid word
  logic out_fast;

  always_ff @(posedge clk_bc) begin
    if (!rst_bc_n) begin
      fmt_sel_bc2x <= 1'b1;
      out_fast <= 1'b1;
    end else begin
      fmt_sel_bc2x <= !rate_request;
      out_fast <= !rate_request;
    end
  end

  // output stage
  // a 10.24 Gb/s edge that coincides with a bc_clk edge sees the toggle from
  // before that edge, and the first edge on a new clock has no toggle history,
  // so its word is invalid
  logic toggle_seen;
  logic fast_seen;
  logic fresh;
  logic boundary;
  logic hand_ok;
  logic [111:0] held_word;
  logic held_valid;

  assign fresh = out_fast != fast_seen;
  assign boundary = fresh || !out_fast || bc_toggle == toggle_seen;
  assign hand_ok = hand_valid && rate_request != out_fast && !fresh;

  always_ff @(posedge clk_fmt) begin
    toggle_seen <= bc_toggle;
    held_word <= hand_word[223:112];
    if (boundary) begin
      ser_word <= hand_word[111:0];
    end else begin
      ser_word <= held_word;
    end
  end

  always_ff @(posedge clk_fmt) begin
    if (!rst_fmt_n) begin
      fast_seen <= 1'b1;
      held_valid <= 1'b0;
      ser_valid <= 1'b0;
      ser_first <= 1'b0;
    end else begin
      fast_seen <= out_fast;
      held_valid <= hand_ok;
      ser_first <= boundary;
      if (boundary) begin
        ser_valid <= hand_ok;
      end else begin
        ser_valid <= held_valid;
      end
    end
  end

endmodule
