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
  logic clk_bc_leg;
  logic scan_mode_n;
  logic bc_func_n;
  logic bc_scan_n;
  logic core_func_n;
  logic core_scan_n;
  logic bc2x_func_n;
  logic bc2x_scan_n;
  logic hclk_func_n;
  logic hclk_scan_n;

  // test multiplexers
  // each is built of NAND gates, whose rise and fall delays cancel from one
  // stage to the next, where a mux2 falls slower than it rises
  sky130_fd_sc_hd__inv_2 u_scan_mode_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  sky130_fd_sc_hd__nand2_4 u_bc_tmux_func (
    .A (bc_clk),
    .B (scan_mode_n),
    .Y (bc_func_n)
  );

  sky130_fd_sc_hd__nand2_4 u_bc_tmux_scan (
    .A (scan_clk),
    .B (scan_mode),
    .Y (bc_scan_n)
  );

  sky130_fd_sc_hd__nand2_8 u_bc_tmux (
    .A (bc_func_n),
    .B (bc_scan_n),
    .Y (clk_bc)
  );

  // the switch's bc_clk leg has an output of its own, so that both legs reach
  // the switch through the same cells and load, apart from the bc_clk tree
  sky130_fd_sc_hd__nand2_8 u_bc_tmux_leg (
    .A (bc_func_n),
    .B (bc_scan_n),
    .Y (clk_bc_leg)
  );

  sky130_fd_sc_hd__nand2_4 u_core_tmux_func (
    .A (core_clk),
    .B (scan_mode_n),
    .Y (core_func_n)
  );

  sky130_fd_sc_hd__nand2_4 u_core_tmux_scan (
    .A (scan_clk),
    .B (scan_mode),
    .Y (core_scan_n)
  );

  sky130_fd_sc_hd__nand2_8 u_core_tmux (
    .A (core_func_n),
    .B (core_scan_n),
    .Y (clk_core)
  );

  sky130_fd_sc_hd__nand2_4 u_bc2x_tmux_func (
    .A (bc2x_clk),
    .B (scan_mode_n),
    .Y (bc2x_func_n)
  );

  sky130_fd_sc_hd__nand2_4 u_bc2x_tmux_scan (
    .A (scan_clk),
    .B (scan_mode),
    .Y (bc2x_scan_n)
  );

  sky130_fd_sc_hd__nand2_8 u_bc2x_tmux (
    .A (bc2x_func_n),
    .B (bc2x_scan_n),
    .Y (clk_bc2x)
  );

  sky130_fd_sc_hd__nand2_4 u_hclk_tmux_func (
    .A (hclk),
    .B (scan_mode_n),
    .Y (hclk_func_n)
  );

  sky130_fd_sc_hd__nand2_4 u_hclk_tmux_scan (
    .A (scan_clk),
    .B (scan_mode),
    .Y (hclk_scan_n)
  );

  sky130_fd_sc_hd__nand2_8 u_hclk_tmux (
    .A (hclk_func_n),
    .B (hclk_scan_n),
    .Y (clk_h)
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
  logic gate_bc_n;
  logic gate_bc2x_n;

  // each enable changes on its own leg's falling edge, and only after the
  // other leg's enable has fallen; a reset selects the bc2x leg the same way
  always_ff @(negedge clk_bc_leg) begin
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

  sky130_fd_sc_hd__nand2_4 u_fmt_bc_nand (
    .A (clk_bc_leg),
    .B (leg_bc),
    .Y (gate_bc_n)
  );

  sky130_fd_sc_hd__nand2_4 u_fmt_bc2x_nand (
    .A (clk_bc2x),
    .B (leg_bc2x),
    .Y (gate_bc2x_n)
  );

  sky130_fd_sc_hd__nand2_8 u_fmt_nand (
    .A (gate_bc_n),
    .B (gate_bc2x_n),
    .Y (clk_fmt)
  );

endmodule
