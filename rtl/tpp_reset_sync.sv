module tpp_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  if (SYNC_ASSERT) begin : g_sync_assert
    // assertion is synchronous too, so that a reset pin never changes
    // a register that feeds an SRAM input near its clock edge
    always_ff @(posedge clk) begin
      stage1 <= rst_in_n;
      stage2 <= stage1;
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end

  // pins control the reset in scan mode; a kit cell keeps the bypass a
  // separate multiplexer, so that case analysis on scan_mode cuts the pin
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_in_n),
    .S  (scan_mode),
    .X  (rst_out_n)
  );

endmodule
