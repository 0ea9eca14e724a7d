module kingaroy_tpp #(
  parameter int LANES = 6
) (
  input  logic                  bc_clk,
  input  logic                  core_clk,
  input  logic                  bc2x_clk,
  input  logic                  hclk,
  input  logic                  scan_clk,
  input  logic                  rst_n,
  input  logic                  hresetn,
  input  logic [48*LANES-1:0]   dig_sample,
  input  logic                  dig_bcr,
  output logic [111:0]          ser_word,
  output logic                  ser_valid,
  output logic                  ser_first,
  input  logic                  ahb_sel,
  input  logic [15:0]           ahb_addr,
  input  logic [1:0]            ahb_trans,
  input  logic                  ahb_write,
  input  logic [2:0]            ahb_size,
  input  logic [31:0]           ahb_wdata,
  input  logic                  ahb_ready,
  output logic [31:0]           ahb_rdata,
  output logic                  ahb_readyout,
  output logic                  ahb_resp,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  logic clk_bc;
  logic clk_core;
  logic clk_h;
  logic clk_fmt;
  logic rst_bc_n;
  logic rst_core_n;
  logic rst_fmt_n;
  logic rst_h_n;
  logic fmt_sel_bc2x;

  // clocks and resets
  tpp_clocks u_clocks (
    .bc_clk       (bc_clk),
    .core_clk     (core_clk),
    .bc2x_clk     (bc2x_clk),
    .hclk         (hclk),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .rst_n        (rst_n),
    .hresetn      (hresetn),
    .fmt_sel_bc2x (fmt_sel_bc2x),
    .clk_bc       (clk_bc),
    .clk_core     (clk_core),
    .clk_h        (clk_h),
    .clk_fmt      (clk_fmt),
    .rst_bc_n     (rst_bc_n),
    .rst_core_n   (rst_core_n),
    .rst_fmt_n    (rst_fmt_n),
    .rst_h_n      (rst_h_n)
  );

  // capture and slot frame
  logic                bc_toggle;
  logic [11:0]         bc_bunch;
  logic [48*LANES-1:0] core_sample;
  logic [11:0]         core_bunch;
  logic                core_bcr_seen;
  logic [2:0]          slot;
  logic                locked;
  logic                running;
  logic                copy_load;
  logic                copy_valid;

  tpp_input_capture #(.LANES(LANES)) u_capture (
    .clk_bc        (clk_bc),
    .rst_bc_n      (rst_bc_n),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .dig_sample    (dig_sample),
    .dig_bcr       (dig_bcr),
    .copy_load     (copy_load),
    .bc_toggle     (bc_toggle),
    .bc_bunch      (bc_bunch),
    .core_sample   (core_sample),
    .core_bunch    (core_bunch),
    .core_bcr_seen (core_bcr_seen)
  );

  tpp_slot_sequencer u_sequencer (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .bc_toggle     (bc_toggle),
    .core_bcr_seen (core_bcr_seen),
    .slot          (slot),
    .locked        (locked),
    .running       (running),
    .copy_load     (copy_load),
    .copy_valid    (copy_valid)
  );

  // configuration and table access
  logic                 hs_req;
  logic [15:0]          hs_addr;
  logic                 hs_write;
  logic [31:0]          hs_wdata;
  logic                 hs_ack;
  logic                 hs_err;
  logic [31:0]          hs_rdata;
  logic                 rate;
  logic                 update_enable;
  logic [1:0]           band;
  logic [3:0]           avg_shift;
  logic [9:0]           noise_threshold;
  logic [29:0]          coef;
  logic [32*LANES-1:0]  gain;
  logic [LANES-1:0]     acc_avg;
  logic [LANES-1:0]     acc_ped_read;
  logic [LANES-1:0]     acc_ped_write;
  logic                 acc_write;
  logic                 acc_refresh;
  logic [8:0]           acc_addr;
  logic [31:0]          acc_wdata;
  logic [32*LANES-1:0]  acc_rdata;
  logic                 mask_access;
  logic                 mask_write;
  logic [9:0]           mask_addr;
  logic [7:0]           mask_wdata;
  logic [7:0]           mask_rdata;
  logic [5:0]           position;

  tpp_ahb_slave u_ahb (
    .clk_h        (clk_h),
    .rst_h_n      (rst_h_n),
    .rst_core_n   (rst_core_n),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .hs_req       (hs_req),
    .hs_addr      (hs_addr),
    .hs_write     (hs_write),
    .hs_wdata     (hs_wdata),
    .hs_ack       (hs_ack),
    .hs_err       (hs_err),
    .hs_rdata     (hs_rdata)
  );

  tpp_config #(.LANES(LANES)) u_config (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_h_n         (rst_h_n),
    .scan_en         (scan_en),
    .hs_req          (hs_req),
    .hs_addr         (hs_addr),
    .hs_write        (hs_write),
    .hs_wdata        (hs_wdata),
    .hs_ack          (hs_ack),
    .hs_err          (hs_err),
    .hs_rdata        (hs_rdata),
    .slot            (slot),
    .locked          (locked),
    .running         (running),
    .rate            (rate),
    .update_enable   (update_enable),
    .band            (band),
    .avg_shift       (avg_shift),
    .noise_threshold (noise_threshold),
    .coef            (coef),
    .gain            (gain),
    .acc_avg         (acc_avg),
    .acc_ped_read    (acc_ped_read),
    .acc_ped_write   (acc_ped_write),
    .acc_write       (acc_write),
    .acc_refresh     (acc_refresh),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_rdata       (acc_rdata),
    .mask_access     (mask_access),
    .mask_write      (mask_write),
    .mask_addr       (mask_addr),
    .mask_wdata      (mask_wdata),
    .mask_rdata      (mask_rdata)
  );

  tpp_train_position u_train (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .slot        (slot),
    .locked      (locked),
    .bc_bunch    (bc_bunch),
    .core_bunch  (core_bunch),
    .mask_access (mask_access),
    .mask_write  (mask_write),
    .mask_addr   (mask_addr),
    .mask_wdata  (mask_wdata),
    .mask_rdata  (mask_rdata),
    .position    (position)
  );

  // lanes
  logic [LANES-1:0]    pk_valid;
  logic [LANES-1:0]    pk_crossing_b;
  logic [LANES-1:0]    pk_pair;
  logic [20*LANES-1:0] pk_et;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tpp_lane u_lane (
      .clk_core        (clk_core),
      .rst_core_n      (rst_core_n),
      .scan_en         (scan_en),
      .slot            (slot),
      .locked          (locked),
      .core_sample     (core_sample[48*lane +: 48]),
      .copy_valid      (copy_valid),
      .position        (position),
      .band            (band),
      .update_enable   (update_enable),
      .avg_shift       (avg_shift),
      .noise_threshold (noise_threshold),
      .coef            (coef),
      .gain            (gain[32*lane +: 32]),
      .acc_avg         (acc_avg[lane]),
      .acc_ped_read    (acc_ped_read[lane]),
      .acc_ped_write   (acc_ped_write[lane]),
      .acc_write       (acc_write),
      .acc_refresh     (acc_refresh),
      .acc_addr        (acc_addr),
      .acc_wdata       (acc_wdata),
      .acc_rdata       (acc_rdata[32*lane +: 32]),
      .pk_valid        (pk_valid[lane]),
      .pk_crossing_b   (pk_crossing_b[lane]),
      .pk_pair         (pk_pair[lane]),
      .pk_et           (pk_et[20*lane +: 20])
    );
  end

  // sums, frames and output stage
  tpp_sum_formatter #(.LANES(LANES)) u_formatter (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_bc        (clk_bc),
    .rst_bc_n      (rst_bc_n),
    .clk_fmt       (clk_fmt),
    .rst_fmt_n     (rst_fmt_n),
    .scan_en       (scan_en),
    .slot          (slot),
    .locked        (locked),
    .copy_valid    (copy_valid),
    .core_bunch    (core_bunch),
    .pk_valid      (pk_valid),
    .pk_crossing_b (pk_crossing_b),
    .pk_pair       (pk_pair),
    .pk_et         (pk_et),
    .rate          (rate),
    .bc_toggle     (bc_toggle),
    .fmt_sel_bc2x  (fmt_sel_bc2x),
    .ser_word      (ser_word),
    .ser_valid     (ser_valid),
    .ser_first     (ser_first)
  );

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
