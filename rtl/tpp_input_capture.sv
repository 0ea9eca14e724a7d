module tpp_input_capture #(
  parameter int LANES = 6
) (
  input  logic                  clk_bc,
  input  logic                  rst_bc_n,
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  scan_en,
  input  logic [48*LANES-1:0]   dig_sample,
  input  logic                  dig_bcr,
  input  logic                  copy_load,
  output logic                  bc_toggle,
  output logic [11:0]           bc_bunch,
  output logic [48*LANES-1:0]   core_sample,
  output logic [11:0]           core_bunch,
  output logic                  core_bcr_seen
);

  localparam logic [11:0] LAST_BUNCH = 12'd3563;

  logic [48*LANES-1:0] capture_sample;
  logic                bcr_seen;
  logic                clk_copy;

  // capture at the pins
  always_ff @(posedge clk_bc) begin
    capture_sample <= dig_sample;
  end

  // the bunch counter and the flag take dig_bcr straight from the pin, so
  // that they describe the crossing that is in the capture register
  always_ff @(posedge clk_bc) begin
    if (!rst_bc_n) begin
      bc_bunch  <= '0;
      bc_toggle <= 1'b0;
      bcr_seen  <= 1'b0;
    end else begin
      if (dig_bcr || bc_bunch == LAST_BUNCH) begin
        bc_bunch <= '0;
      end else begin
        bc_bunch <= bc_bunch + 12'd1;
      end
      bc_toggle <= ~bc_toggle;
      bcr_seen  <= bcr_seen | dig_bcr;
    end
  end

  // core copy
  tpp_clock_gate u_copy_gate (
    .clk     (clk_core),
    .enable  (copy_load),
    .scan_en (scan_en),
    .gclk    (clk_copy)
  );

  // the copy has no reset, because the sequencer ignores it until the
  // sixth load after the lock
  always_ff @(posedge clk_copy) begin
    core_sample   <= capture_sample;
    core_bunch    <= bc_bunch;
    core_bcr_seen <= bcr_seen;
  end

endmodule
