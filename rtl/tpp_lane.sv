module tpp_lane (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic [2:0]  slot,
  input  logic        locked,
  input  logic [47:0] core_sample,
  input  logic        copy_valid,
  input  logic [5:0]  position,
  input  logic [1:0]  band,
  input  logic        update_enable,
  input  logic [3:0]  avg_shift,
  input  logic [9:0]  noise_threshold,
  input  logic [29:0] coef,
  input  logic [31:0] gain,
  input  logic        acc_avg,
  input  logic        acc_ped_read,
  input  logic        acc_ped_write,
  input  logic        acc_write,
  input  logic        acc_refresh,
  input  logic [8:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  output logic        pk_valid,
  output logic        pk_crossing_b,
  output logic        pk_pair,
  output logic [19:0] pk_et
);

  localparam int STAGE_PRODUCT = 1;
  localparam int STAGE_GAIN    = 5;
  localparam int STAGE_ET      = 7;

  // pair select
  logic       select_active;
  logic       select_pair;
  logic       select_crossing_b;
  logic [1:0] history_enable;

  assign select_active     = locked && slot != 3'd0;
  assign select_pair       = ~slot[0];
  assign select_crossing_b = slot[2] | (slot[1] & slot[0]);
  assign history_enable[0] = select_active & ~select_pair;
  assign history_enable[1] = select_active & select_pair;

  // pipeline tags, indexed by stage from the taps (0) to the ET register (7)
  logic [STAGE_ET:0]      stage_active;
  logic [STAGE_ET:0]      stage_pair;
  logic [STAGE_ET:0]      stage_crossing_b;
  logic [STAGE_PRODUCT:0] stage_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      stage_active     <= '0;
      stage_pair       <= '0;
      stage_crossing_b <= '0;
      stage_valid      <= '0;
    end else begin
      stage_active     <= {stage_active[STAGE_ET-1:0], select_active};
      stage_pair       <= {stage_pair[STAGE_ET-1:0], select_pair};
      stage_crossing_b <= {stage_crossing_b[STAGE_ET-1:0], select_crossing_b};
      stage_valid      <= {stage_valid[STAGE_PRODUCT-1:0], copy_valid};
    end
  end

  // sample history
  logic [1:0][1:0][3:0][11:0] history;

  for (genvar pair = 0; pair < 2; pair++) begin : g_history
    logic                  history_clock;
    logic [1:0][3:0][11:0] samples;

    tpp_clock_gate u_gate (
      .clk     (clk_core),
      .enable  (history_enable[pair]),
      .scan_en (scan_en),
      .gclk    (history_clock)
    );

    always_ff @(posedge history_clock) begin
      samples[0] <= {samples[0][2:0], core_sample[24*pair +: 12]};
      samples[1] <= {samples[1][2:0], core_sample[24*pair+12 +: 12]};
    end

    assign history[pair] = samples;
  end

  // filter taps
  logic [23:0]           pair_sample;
  logic [1:0][3:0][11:0] pair_history;
  logic [1:0][4:0][11:0] tap_sample;

  assign pair_sample  = select_pair ? core_sample[47:24] : core_sample[23:0];
  assign pair_history = history[select_pair];

  always_ff @(posedge clk_core) begin
    tap_sample[0] <= {pair_history[0], pair_sample[11:0]};
    tap_sample[1] <= {pair_history[1], pair_sample[23:12]};
  end

  // a local copy keeps the configuration wiring out of the update loop
  logic [3:0] average_shift;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      average_shift <= '0;
    end else begin
      average_shift <= avg_shift;
    end
  end

  // per-tower datapath
  logic [31:0]     average_word;
  logic [31:0]     pedestal_word;
  logic [31:0]     new_average;
  logic [1:0][9:0] et;
  logic [15:0]     pair_gain;

  assign pair_gain = stage_pair[STAGE_GAIN] ? gain[31:16] : gain[15:0];

  for (genvar tower = 0; tower < 2; tower++) begin : g_tower
    logic signed [17:0] product [5];
    logic signed [18:0] sum_front;
    logic signed [18:0] sum_back;
    logic signed [17:0] product_last;
    logic signed [17:0] filter_sum;
    logic               filter_fits;
    logic signed [15:0] filtered;
    logic signed [15:0] average;
    logic signed [16:0] average_error;
    logic signed [16:0] average_step;
    logic signed [15:0] pedestal;
    logic signed [16:0] subtracted;
    logic signed [8:0]  tower_gain;
    logic signed [18:0] scaled;
    logic [9:0]         et_clamped;

    // filter
    always_ff @(posedge clk_core) begin
      for (int tap = 0; tap < 5; tap++) begin
        product[tap] <= 18'($signed({1'b0, tap_sample[tower][tap]}) * $signed(coef[6*tap +: 6]));
      end
      sum_front    <= 19'(product[0]) + 19'(product[1]);
      sum_back     <= 19'(product[2]) + 19'(product[3]);
      product_last <= product[4];
      filter_sum   <= 18'((21'(sum_front) + 21'(sum_back) + 21'(product_last)) >>> 3);
      filtered     <= filter_fits ? filter_sum[15:0] : {filter_sum[17], {15{~filter_sum[17]}}};
    end

    assign filter_fits = filter_sum[17:15] == {3{filter_sum[15]}};

    // running average
    // the new value lies between the old average and the filter output, so it
    // fits 16 bits and needs no clamp
    assign average       = average_word[16*tower +: 16];
    assign average_error = 17'(filtered) - 17'(average);
    assign average_step  = average_error >>> average_shift;

    assign new_average[16*tower +: 16] = 16'(average + average_step);

    // pedestal, gain and noise cut
    assign pedestal   = pedestal_word[16*tower +: 16];
    assign tower_gain = {1'b0, pair_gain[8*tower +: 8]};
    assign et_clamped = scaled[18] ? 10'd0 : (|scaled[17:10] ? 10'd1023 : scaled[9:0]);

    always_ff @(posedge clk_core) begin
      subtracted <= 17'(filtered) - 17'(pedestal);
      scaled     <= 19'(25'(subtracted) * 25'(tower_gain) >>> 6);
      et[tower]  <= et_clamped < noise_threshold ? 10'd0 : et_clamped;
    end
  end

  // update and subtraction reads
  logic [8:0] next_read_address;
  logic       write_hit;
  logic [8:0] read_address;
  logic       read_update;
  logic       average_read;
  logic       pedestal_read;
  logic       forward_next;
  logic [8:0] held_address;
  logic       held_update;
  logic       forward;
  logic [8:0] write_address;
  logic       write_update;

  assign next_read_address = {band, position, stage_pair[STAGE_PRODUCT]};

  // a read of the word written at the same edge is not issued to the macro,
  // and the read register takes the written copy instead
  assign write_hit = held_update && held_address == next_read_address;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_address  <= '0;
      read_update   <= 1'b0;
      average_read  <= 1'b0;
      pedestal_read <= 1'b0;
      forward_next  <= 1'b0;
      held_address  <= '0;
      held_update   <= 1'b0;
      forward       <= 1'b0;
      write_address <= '0;
      write_update  <= 1'b0;
    end else begin
      read_address  <= next_read_address;
      read_update   <= stage_active[STAGE_PRODUCT] && stage_valid[STAGE_PRODUCT] && update_enable;
      average_read  <= stage_active[STAGE_PRODUCT] && stage_valid[STAGE_PRODUCT] && update_enable && !write_hit;
      pedestal_read <= stage_active[STAGE_PRODUCT];
      forward_next  <= write_hit;
      held_address  <= read_address;
      held_update   <= read_update;
      forward       <= forward_next;
      write_address <= held_address;
      write_update  <= held_update;
    end
  end

  // memories
  logic        average_port0_enable;
  logic        average_port0_write;
  logic [8:0]  average_port0_address;
  logic [31:0] average_port0_wdata;
  logic [31:0] average_port0_rdata;
  logic [31:0] average_port1_rdata;
  logic        pedestal_port1_enable;
  logic [8:0]  pedestal_port1_address;
  logic [31:0] pedestal_port0_wdata;
  logic [31:0] pedestal_port1_rdata;
  logic [31:0] average_table_word;

  assign average_port0_enable   = acc_avg | write_update;
  assign average_port0_write    = acc_write | ~acc_avg;
  assign average_port0_address  = acc_avg ? acc_addr : write_address;
  assign average_port0_wdata    = acc_avg ? acc_wdata : new_average;
  assign pedestal_port1_enable  = acc_ped_read | pedestal_read;
  assign pedestal_port1_address = acc_ped_read ? acc_addr : read_address;
  assign pedestal_port0_wdata   = acc_refresh ? average_table_word : acc_wdata;

  tpp_sram_512x32 u_avg_ram (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .p0_enable (average_port0_enable),
    .p0_write  (average_port0_write),
    .p0_addr   (average_port0_address),
    .p0_wdata  (average_port0_wdata),
    .p0_rdata  (average_port0_rdata),
    .p1_enable (average_read),
    .p1_addr   (read_address),
    .p1_rdata  (average_port1_rdata)
  );

  tpp_sram_512x32 u_ped_ram (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .p0_enable (acc_ped_write),
    .p0_write  (1'b1),
    .p0_addr   (acc_addr),
    .p0_wdata  (pedestal_port0_wdata),
    .p0_rdata  (),
    .p1_enable (pedestal_port1_enable),
    .p1_addr   (pedestal_port1_address),
    .p1_rdata  (pedestal_port1_rdata)
  );

  // read registers
  logic [31:0] written_word;

  always_ff @(posedge clk_core) begin
    average_word  <= forward ? written_word : average_port1_rdata;
    pedestal_word <= pedestal_port1_rdata;
    written_word  <= new_average;
  end

  // table access
  // each memory's table read has its own register beside the macro, so that
  // the half-cycle read path never crosses the middle band; the choice
  // between them is made after the registers
  logic        table_average_read;
  logic        table_pedestal_read;
  logic        pedestal_last;
  logic [31:0] pedestal_table_word;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      table_average_read  <= 1'b0;
      table_pedestal_read <= 1'b0;
      pedestal_last       <= 1'b0;
      average_table_word  <= '0;
      pedestal_table_word <= '0;
    end else begin
      table_average_read  <= acc_avg & ~acc_write;
      table_pedestal_read <= acc_ped_read;
      if (table_average_read) begin
        average_table_word <= average_port0_rdata;
        pedestal_last      <= 1'b0;
      end
      if (table_pedestal_read) begin
        pedestal_table_word <= pedestal_port1_rdata;
        pedestal_last       <= 1'b1;
      end
    end
  end

  assign acc_rdata = pedestal_last ? pedestal_table_word : average_table_word;

  // peak finder
  logic [1:0]           peak_enable;
  logic [1:0]           pair_seen;
  logic [1:0][1:0][9:0] et_candidate;
  logic [1:0][1:0][9:0] et_previous;
  logic [1:0][9:0]      candidate;
  logic [1:0][9:0]      previous;
  logic [19:0]          peak;

  assign peak_enable[0] = stage_active[STAGE_ET] & ~stage_pair[STAGE_ET];
  assign peak_enable[1] = stage_active[STAGE_ET] & stage_pair[STAGE_ET];

  for (genvar pair = 0; pair < 2; pair++) begin : g_peak
    logic            peak_clock;
    logic [1:0][9:0] state_candidate;
    logic [1:0][9:0] state_previous;

    tpp_clock_gate u_gate (
      .clk     (clk_core),
      .enable  (peak_enable[pair]),
      .scan_en (scan_en),
      .gclk    (peak_clock)
    );

    always_ff @(posedge peak_clock) begin
      state_previous  <= state_candidate;
      state_candidate <= et;
    end

    assign et_candidate[pair] = state_candidate;
    assign et_previous[pair]  = state_previous;
  end

  assign candidate = et_candidate[stage_pair[STAGE_ET]];
  assign previous  = et_previous[stage_pair[STAGE_ET]];

  // the crossing before the newest one is decided
  for (genvar tower = 0; tower < 2; tower++) begin : g_decide
    assign peak[10*tower +: 10] = candidate[tower] > previous[tower] && candidate[tower] >= et[tower] ? candidate[tower] : 10'd0;
  end

  // the first crossing of a pair after the lock has no predecessor, so its
  // arrival decides nothing
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pair_seen     <= '0;
      pk_valid      <= 1'b0;
      pk_pair       <= 1'b0;
      pk_crossing_b <= 1'b0;
    end else begin
      pair_seen     <= pair_seen | peak_enable;
      pk_valid      <= |(peak_enable & pair_seen);
      pk_pair       <= stage_pair[STAGE_ET];
      pk_crossing_b <= ~stage_crossing_b[STAGE_ET];
    end
  end

  always_ff @(posedge clk_core) begin
    if (stage_active[STAGE_ET]) begin
      pk_et <= peak;
    end
  end

endmodule
