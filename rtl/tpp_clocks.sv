module tpp_clocks (
  input  logic bc_clk,
  input  logic core_clk,
  input  logic bc2x_clk,
  input  logic hclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic hresetn,
  input  logic fmt_sel_bc2x,
  output logic clk_bc,
  output logic clk_core,
  output logic clk_h,
  output logic clk_fmt,
  output logic rst_bc_n,
  output logic rst_core_n,
  output logic rst_fmt_n,
  output logic rst_h_n
);

  logic clk_bc2x;

  // test multiplexers
  sky130_fd_sc_hd__mux2_2 u_bc_tmux (
    .A0 (bc_clk),
    .A1 (scan_clk),
    .S  (scan_mode),
    .X  (clk_bc)
  );

  sky130_fd_sc_hd__mux2_2 u_core_tmux (
    .A0 (core_clk),
    .A1 (scan_clk),
    .S  (scan_mode),
    .X  (clk_core)
  );

  sky130_fd_sc_hd__mux2_2 u_bc2x_tmux (
    .A0 (bc2x_clk),
    .A1 (scan_clk),
    .S  (scan_mode),
    .X  (clk_bc2x)
  );

  sky130_fd_sc_hd__mux2_2 u_hclk_tmux (
    .A0 (hclk),
    .A1 (scan_clk),
    .S  (scan_mode),
    .X  (clk_h)
  );

  // reset synchronizers
  tpp_reset_sync #(.SYNC_ASSERT(1'b1)) u_rst_bc_sync (
    .clk       (clk_bc),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_bc_n)
  );

  tpp_reset_sync #(.SYNC_ASSERT(1'b1)) u_rst_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_n)
  );

  tpp_reset_sync #(.SYNC_ASSERT(1'b1)) u_rst_fmt_sync (
    .clk       (clk_fmt),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_fmt_n)
  );

  tpp_reset_sync #(.SYNC_ASSERT(1'b0)) u_rst_h_sync (
    .clk       (clk_h),
    .rst_in_n  (hresetn),
    .scan_mode (scan_mode),
    .rst_out_n (rst_h_n)
  );

  // glitchless fmt switch
  logic enable_bc;
  logic enable_bc2x;
  logic leg_bc;
  logic leg_bc2x;
  logic gate_bc;
  logic gate_bc2x;

  // each enable changes on its own leg's falling edge, and only after the
  // other leg's enable has fallen; a reset selects the bc2x leg the same way
  always_ff @(negedge clk_bc) begin
    if (!rst_bc_n) begin
      enable_bc <= 1'b0;
    end else begin
      enable_bc <= ~fmt_sel_bc2x & ~enable_bc2x;
    end
  end

  always_ff @(negedge clk_bc2x) begin
    if (!rst_bc_n) begin
      enable_bc2x <= ~enable_bc;
    end else begin
      enable_bc2x <= fmt_sel_bc2x & ~enable_bc;
    end
  end

  // scan mode holds the switch on its bc leg
  sky130_fd_sc_hd__or2_1 u_fmt_bc_hold (
    .A (enable_bc),
    .B (scan_mode),
    .X (leg_bc)
  );

  sky130_fd_sc_hd__and2b_1 u_fmt_bc2x_hold (
    .A_N (scan_mode),
    .B   (enable_bc2x),
    .X   (leg_bc2x)
  );

  sky130_fd_sc_hd__and2_2 u_fmt_bc_and (
    .A (clk_bc),
    .B (leg_bc),
    .X (gate_bc)
  );

  sky130_fd_sc_hd__and2_2 u_fmt_bc2x_and (
    .A (clk_bc2x),
    .B (leg_bc2x),
    .X (gate_bc2x)
  );

  sky130_fd_sc_hd__or2_2 u_fmt_or (
    .A (gate_bc),
    .B (gate_bc2x),
    .X (clk_fmt)
  );

endmodule
