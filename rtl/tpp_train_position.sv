module tpp_train_position (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic [2:0]  slot,
  input  logic        locked,
  input  logic [11:0] bc_bunch,
  input  logic [11:0] core_bunch,
  input  logic        mask_access,
  input  logic        mask_write,
  input  logic [9:0]  mask_addr,
  input  logic [7:0]  mask_wdata,
  output logic [7:0]  mask_rdata,
  output logic [5:0]  position
);

  localparam logic [5:0] LAST_POSITION = 6'd63;

  logic       read_enable;
  logic       read_pending;
  logic       word_ready;
  logic       access_read;
  logic [7:0] read_data;
  logic [7:0] access_data;
  logic [7:0] mask_word;
  logic       filled;
  logic       filled_previous;

  // port 1 takes its address from the bc bunch register, so the macro's
  // input register is the core end of that transfer
  tpp_sram_1024x8 u_mask_ram (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .p0_enable (mask_access),
    .p0_write  (mask_write),
    .p0_addr   (mask_addr),
    .p0_wdata  (mask_wdata),
    .p0_rdata  (access_data),
    .p1_enable (read_enable),
    .p1_addr   ({1'b0, bc_bunch[11:3]}),
    .p1_rdata  (read_data)
  );

  // reads at the edges of slots 1 and 3
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_enable  <= 1'b0;
      read_pending <= 1'b0;
      word_ready   <= 1'b0;
    end else begin
      read_enable  <= locked && (slot == 3'd4 || slot == 3'd1);
      read_pending <= read_enable;
      word_ready   <= read_pending;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_pending) begin
      mask_word <= read_data;
    end
  end

  assign filled = mask_word[core_bunch[2:0]];

  // position steps at the edges of slots 3 and 0
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      position        <= 6'd0;
      filled_previous <= 1'b0;
    end else if (word_ready) begin
      filled_previous <= filled;
      if (filled && !filled_previous) begin
        position <= 6'd0;
      end else if (position != LAST_POSITION) begin
        position <= position + 6'd1;
      end
    end
  end

  // port 0 read data
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      access_read <= 1'b0;
    end else begin
      access_read <= mask_access && !mask_write;
    end
  end

  always_ff @(posedge clk_core) begin
    if (access_read) begin
      mask_rdata <= access_data;
    end
  end

endmodule
