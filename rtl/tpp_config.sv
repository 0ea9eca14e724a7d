module tpp_config #(
  parameter int LANES = 6
) (
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                rst_h_n,
  input  logic                scan_en,
  input  logic                hs_req,
  input  logic [15:0]         hs_addr,
  input  logic                hs_write,
  input  logic [31:0]         hs_wdata,
  output logic                hs_ack,
  output logic                hs_err,
  output logic [31:0]         hs_rdata,
  input  logic [2:0]          slot,
  input  logic                locked,
  input  logic                running,
  output logic                rate,
  output logic                update_enable,
  output logic [1:0]          band,
  output logic [3:0]          avg_shift,
  output logic [9:0]          noise_threshold,
  output logic [29:0]         coef,
  output logic [32*LANES-1:0] gain,
  output logic [LANES-1:0]    acc_avg,
  output logic [LANES-1:0]    acc_ped_read,
  output logic [LANES-1:0]    acc_ped_write,
  output logic                acc_write,
  output logic                acc_refresh,
  output logic [8:0]          acc_addr,
  output logic [31:0]         acc_wdata,
  input  logic [32*LANES-1:0] acc_rdata,
  output logic                mask_access,
  output logic                mask_write,
  output logic [9:0]          mask_addr,
  output logic [7:0]          mask_wdata,
  input  logic [7:0]          mask_rdata
);

  localparam int TOWERS = 4 * LANES;
  localparam logic [31:0] ID_VALUE = 32'h4B54_0000 + 32'(LANES);

  localparam logic [5:0] REG_ID      = 6'd0;
  localparam logic [5:0] REG_CONTROL = 6'd1;
  localparam logic [5:0] REG_REFRESH = 6'd2;
  localparam logic [5:0] REG_NOISE   = 6'd3;
  localparam logic [5:0] REG_COEF0   = 6'd4;
  localparam logic [5:0] REG_STATUS  = 6'd9;
  localparam logic [5:0] REG_GAIN0   = 6'd16;

  typedef enum logic [1:0] {
    KIND_REG,
    KIND_MASK,
    KIND_AVG,
    KIND_PED
  } kind_t;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_EXEC,
    ST_TABLE,
    ST_ISSUED,
    ST_REPLY,
    ST_ACK
  } state_t;

  // handshake synchronizers
  logic req_sync;
  logic hrst_sync_n;

  tpp_sync u_req_sync (
    .clk (clk_core),
    .d   (hs_req),
    .q   (req_sync)
  );

  tpp_sync u_hrst_sync (
    .clk (clk_core),
    .d   (rst_h_n),
    .q   (hrst_sync_n)
  );

  logic handshake_clear;
  logic proceed;

  assign handshake_clear = !rst_core_n || !hrst_sync_n;
  assign proceed         = req_sync && hrst_sync_n;

  // address decode
  logic [5:0] reg_index;
  logic [3:0] lane;
  logic       is_reg;
  logic       is_mask;
  logic       is_avg;
  logic       is_ped;
  logic       is_gain;
  logic       reg_known;
  logic       reg_read_only;
  kind_t      decode_kind;
  logic       decode_error;

  assign reg_index = hs_addr[7:2];
  assign is_reg    = hs_addr[15:8] == 8'h00;
  assign is_mask   = hs_addr[15:12] == 4'h1;
  assign is_avg    = hs_addr[15:14] == 2'b01;
  assign is_ped    = hs_addr[15];
  assign lane      = is_ped ? hs_addr[14:11] : {1'b0, hs_addr[13:11]};

  assign is_gain       = reg_index >= REG_GAIN0 && 32'(reg_index) < 32'(REG_GAIN0) + TOWERS;
  assign reg_read_only = reg_index == REG_ID || reg_index == REG_STATUS;
  assign reg_known     = reg_index <= REG_STATUS || is_gain;

  always_comb begin
    decode_kind  = KIND_REG;
    decode_error = 1'b0;
    if (is_reg) begin
      decode_error = !reg_known || (hs_write && reg_read_only);
    end else if (is_mask) begin
      decode_kind = KIND_MASK;
    end else if (is_avg) begin
      decode_kind  = KIND_AVG;
      decode_error = 32'(lane) >= LANES || (hs_write && update_enable);
    end else if (is_ped) begin
      decode_kind  = KIND_PED;
      decode_error = 32'(lane) >= LANES;
    end else begin
      decode_error = 1'b1;
    end
  end

  // handshake and access state
  state_t state;
  kind_t  access_kind;
  logic   access_error;
  logic   access_write;
  logic   issue_avg;
  logic   issue_ped;
  logic   issue_mask;
  logic   table_done;
  logic   reg_write;

  assign issue_avg  = state == ST_TABLE && proceed && locked && access_kind == KIND_AVG && slot == 3'd4;
  assign issue_ped  = state == ST_TABLE && proceed && locked && access_kind == KIND_PED && slot == 3'd2;
  assign issue_mask = state == ST_TABLE && proceed && locked && access_kind == KIND_MASK && slot == 3'd2;

  // averages read data from the edge of slot 2, pedestal and mask read data
  // from the edge of slot 0
  assign table_done = slot == (access_kind == KIND_AVG ? 3'd2 : 3'd0);

  assign reg_write = state == ST_EXEC && proceed && access_kind == KIND_REG && !access_error && access_write;

  always_ff @(posedge clk_core) begin
    if (handshake_clear) begin
      state  <= ST_IDLE;
      hs_ack <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (proceed) begin
            state <= ST_EXEC;
          end
        end

        ST_EXEC: begin
          if (!proceed) begin
            state <= ST_IDLE;
          end else if (access_error || access_kind == KIND_REG) begin
            state <= ST_REPLY;
          end else begin
            state <= ST_TABLE;
          end
        end

        // A table write is acknowledged as it is issued, because the strobe
        // register takes it to the memory at the next edge whatever the
        // resets do. This keeps the window in which a reset can answer a
        // landed write with ERROR to that one edge.
        ST_TABLE: begin
          if (!proceed) begin
            state <= ST_IDLE;
          end else if (issue_avg || issue_ped || issue_mask) begin
            if (access_write) begin
              state  <= ST_ACK;
              hs_ack <= 1'b1;
            end else begin
              state <= ST_ISSUED;
            end
          end
        end

        ST_ISSUED: begin
          if (!proceed) begin
            state <= ST_IDLE;
          end else if (table_done) begin
            state <= ST_REPLY;
          end
        end

        ST_REPLY: begin
          if (!proceed) begin
            state <= ST_IDLE;
          end else begin
            state  <= ST_ACK;
            hs_ack <= 1'b1;
          end
        end

        ST_ACK: begin
          if (!req_sync) begin
            state  <= ST_IDLE;
            hs_ack <= 1'b0;
          end
        end

        default: begin
          state  <= ST_IDLE;
          hs_ack <= 1'b0;
        end
      endcase
    end
  end

  // decode, reply data
  logic [31:0] reg_rdata;
  logic [31:0] lane_rdata;

  always_comb begin
    lane_rdata = '0;
    for (int l = 0; l < LANES; l++) begin
      if (32'(lane) == l) begin
        lane_rdata = acc_rdata[32*l +: 32];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == ST_IDLE && proceed) begin
      access_kind  <= decode_kind;
      access_error <= decode_error;
      access_write <= hs_write;
    end

    if (state == ST_EXEC && proceed) begin
      hs_err   <= access_error;
      hs_rdata <= reg_rdata;
    end

    if (state == ST_ISSUED && proceed && table_done) begin
      hs_err <= 1'b0;
      if (access_kind == KIND_MASK) begin
        hs_rdata <= {24'b0, mask_rdata};
      end else begin
        hs_rdata <= lane_rdata;
      end
    end
  end

  // configuration registers
  logic       refresh_busy;
  logic [8:0] refresh_addr;
  logic       refresh_start;

  assign refresh_start = reg_write && reg_index == REG_REFRESH && hs_wdata[0] && !refresh_busy;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rate            <= 1'b0;
      update_enable   <= 1'b0;
      band            <= 2'b00;
      avg_shift       <= 4'd0;
      noise_threshold <= 10'd0;
      coef            <= '0;
    end else if (reg_write) begin
      if (reg_index == REG_CONTROL) begin
        rate          <= hs_wdata[0];
        update_enable <= hs_wdata[1];
        band          <= hs_wdata[3:2];
        avg_shift     <= hs_wdata[7:4];
      end
      if (reg_index == REG_NOISE) begin
        noise_threshold <= hs_wdata[9:0];
      end
      for (int k = 0; k < 5; k++) begin
        if (reg_index == REG_COEF0 + 6'(k)) begin
          coef[6*k +: 6] <= hs_wdata[5:0];
        end
      end
    end
  end

  // gain bank on its own gated clock, enabled for a write and for reset
  logic gain_clk;
  logic gain_enable;

  assign gain_enable = !rst_core_n || (reg_write && is_gain);

  tpp_clock_gate u_gain_gate (
    .clk     (clk_core),
    .enable  (gain_enable),
    .scan_en (scan_en),
    .gclk    (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (!rst_core_n) begin
      gain <= '0;
    end else if (reg_write) begin
      for (int t = 0; t < TOWERS; t++) begin
        if (32'(reg_index) == 32'(REG_GAIN0) + t) begin
          gain[8*t +: 8] <= hs_wdata[7:0];
        end
      end
    end
  end

  // register read
  always_comb begin
    reg_rdata = '0;
    case (reg_index)
      REG_ID:      reg_rdata = ID_VALUE;
      REG_CONTROL: reg_rdata = {24'b0, avg_shift, band, update_enable, rate};
      REG_REFRESH: reg_rdata = {7'b0, refresh_addr, 15'b0, refresh_busy};
      REG_NOISE:   reg_rdata = {22'b0, noise_threshold};
      REG_STATUS:  reg_rdata = {29'b0, refresh_busy, running, locked};
      default:     reg_rdata = '0;
    endcase
    for (int k = 0; k < 5; k++) begin
      if (reg_index == REG_COEF0 + 6'(k)) begin
        reg_rdata = {26'b0, coef[6*k +: 6]};
      end
    end
    for (int t = 0; t < TOWERS; t++) begin
      if (32'(reg_index) == 32'(REG_GAIN0) + t) begin
        reg_rdata = {24'b0, gain[8*t +: 8]};
      end
    end
  end

  // refresh steps
  // A step reads the averages in slot 0 and writes the pedestals in slot 3.
  // An AHB pedestal access that becomes ready after the read takes slot 3
  // and the step is repeated in the next frame.
  logic refresh_read;
  logic refresh_read_start;
  logic refresh_write_start;
  logic refresh_landing;
  logic table_waiting;

  assign table_waiting       = state == ST_TABLE && (access_kind == KIND_AVG || access_kind == KIND_PED);
  assign refresh_read_start  = refresh_busy && locked && slot == 3'd4 && !table_waiting;
  assign refresh_write_start = refresh_read && locked && slot == 3'd2 && !issue_ped;
  assign refresh_landing     = acc_refresh && |acc_ped_write;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      refresh_busy <= 1'b0;
      refresh_addr <= 9'd0;
      refresh_read <= 1'b0;
    end else begin
      if (refresh_start) begin
        refresh_busy <= 1'b1;
        refresh_addr <= 9'd0;
      end

      if (refresh_read_start) begin
        refresh_read <= 1'b1;
      end else if (slot == 3'd2) begin
        refresh_read <= 1'b0;
      end

      if (refresh_landing) begin
        refresh_addr <= refresh_addr + 9'd1;
        if (refresh_addr == 9'd511) begin
          refresh_busy <= 1'b0;
        end
      end
    end
  end

  // table strobes
  logic [LANES-1:0] lane_select;

  assign lane_select = LANES'(1) << lane;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      acc_avg       <= '0;
      acc_ped_read  <= '0;
      acc_ped_write <= '0;
      acc_write     <= 1'b0;
      acc_refresh   <= 1'b0;
      acc_addr      <= 9'd0;
      acc_wdata     <= 32'd0;
      mask_access   <= 1'b0;
      mask_write    <= 1'b0;
      mask_addr     <= 10'd0;
      mask_wdata    <= 8'd0;
    end else begin
      acc_avg       <= '0;
      acc_ped_read  <= '0;
      acc_ped_write <= '0;
      mask_access   <= 1'b0;

      if (issue_avg) begin
        acc_avg     <= lane_select;
        acc_write   <= access_write;
        acc_refresh <= 1'b0;
        acc_addr    <= hs_addr[10:2];
        acc_wdata   <= hs_wdata;
      end else if (refresh_read_start) begin
        acc_avg     <= '1;
        acc_write   <= 1'b0;
        acc_refresh <= 1'b1;
        acc_addr    <= refresh_addr;
      end

      if (issue_ped) begin
        acc_ped_read  <= access_write ? '0 : lane_select;
        acc_ped_write <= access_write ? lane_select : '0;
        acc_write     <= access_write;
        acc_refresh   <= 1'b0;
        acc_addr      <= hs_addr[10:2];
        acc_wdata     <= hs_wdata;
      end else if (refresh_write_start) begin
        acc_ped_write <= '1;
        acc_write     <= 1'b1;
        acc_refresh   <= 1'b1;
        acc_addr      <= refresh_addr;
      end

      if (issue_mask) begin
        mask_access <= 1'b1;
        mask_write  <= access_write;
        mask_addr   <= hs_addr[11:2];
        mask_wdata  <= hs_wdata[7:0];
      end
    end
  end

endmodule
