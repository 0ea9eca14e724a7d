module tpp_ahb_slave (
  input  logic        clk_h,
  input  logic        rst_h_n,
  input  logic        rst_core_n,
  input  logic        ahb_sel,
  input  logic [15:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic        hs_req,
  output logic [15:0] hs_addr,
  output logic        hs_write,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,
  input  logic        hs_err,
  input  logic [31:0] hs_rdata
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_DATA,
    PHASE_RAISE,
    PHASE_WAIT,
    PHASE_ERROR
  } phase_t;

  phase_t phase;
  logic   ack_sync;
  logic   core_ready;
  logic   start;
  logic   legal;

  // handshake synchronizers
  tpp_sync u_ack_sync (
    .clk (clk_h),
    .d   (hs_ack),
    .q   (ack_sync)
  );

  tpp_sync u_core_rst_sync (
    .clk (clk_h),
    .d   (rst_core_n),
    .q   (core_ready)
  );

  // address phase
  assign start = ahb_sel && ahb_trans[1] && ahb_ready && phase == PHASE_IDLE;
  assign legal = ahb_size == 3'd2 && ahb_addr[1:0] == 2'b00;

  // transfer state and response
  always_ff @(posedge clk_h or negedge rst_h_n) begin
    if (!rst_h_n) begin
      phase        <= PHASE_IDLE;
      hs_req       <= 1'b0;
      ahb_readyout <= 1'b1;
      ahb_resp     <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          ahb_readyout <= 1'b1;
          ahb_resp     <= 1'b0;
          if (start) begin
            ahb_readyout <= 1'b0;
            if (legal && core_ready) begin
              phase <= PHASE_DATA;
            end else begin
              phase    <= PHASE_ERROR;
              ahb_resp <= 1'b1;
            end
          end
        end

        PHASE_DATA: begin
          phase <= PHASE_RAISE;
        end

        PHASE_RAISE: begin
          if (!core_ready) begin
            phase    <= PHASE_ERROR;
            ahb_resp <= 1'b1;
          end else if (!ack_sync) begin
            phase  <= PHASE_WAIT;
            hs_req <= 1'b1;
          end
        end

        // an acknowledge that has arrived wins over a core reset seen at the same edge
        PHASE_WAIT: begin
          if (ack_sync) begin
            hs_req <= 1'b0;
            if (hs_err) begin
              phase    <= PHASE_ERROR;
              ahb_resp <= 1'b1;
            end else begin
              phase        <= PHASE_IDLE;
              ahb_readyout <= 1'b1;
            end
          end else if (!core_ready) begin
            hs_req   <= 1'b0;
            phase    <= PHASE_ERROR;
            ahb_resp <= 1'b1;
          end
        end

        PHASE_ERROR: begin
          phase        <= PHASE_IDLE;
          ahb_readyout <= 1'b1;
        end

        default: begin
          phase        <= PHASE_IDLE;
          hs_req       <= 1'b0;
          ahb_readyout <= 1'b1;
          ahb_resp     <= 1'b0;
        end
      endcase

      // a request whose receiver is in reset is withdrawn
      if (!core_ready) begin
        hs_req <= 1'b0;
      end
    end
  end

  // request fields and read data
  // The address load is gated by rst_h_n itself. While hresetn is asserted the
  // core can still be carrying out a withdrawn request for a few core cycles,
  // and its address must not change under it.
  always_ff @(posedge clk_h) begin
    if (rst_h_n && start && legal && core_ready) begin
      hs_addr  <= ahb_addr;
      hs_write <= ahb_write;
    end

    if (phase == PHASE_DATA) begin
      hs_wdata <= ahb_wdata;
    end

    if (phase == PHASE_WAIT && ack_sync && !hs_write) begin
      ahb_rdata <= hs_rdata;
    end
  end

endmodule
