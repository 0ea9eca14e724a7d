module tpp_slot_sequencer (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       bc_toggle,
  input  logic       core_bcr_seen,
  output logic [2:0] slot,
  output logic       locked,
  output logic       running,
  output logic       copy_load,
  output logic       copy_valid
);

  localparam logic [2:0] LAST_SLOT = 3'd4;
  localparam logic [2:0] FILL_COPIES = 3'd6;

  logic       toggle_sample;
  logic       toggle_previous;
  logic       toggle_change;
  logic [1:0] run_length;
  logic       lock_found;
  logic [2:0] slot_next;
  logic       locked_next;
  logic [2:0] copy_count;

  // toggle samples
  always_ff @(posedge clk_core) begin
    toggle_sample   <= bc_toggle;
    toggle_previous <= toggle_sample;
  end

  assign toggle_change = toggle_sample ^ toggle_previous;

  // run length since the last change, 0 until the first change and 3 for
  // three or more samples
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      run_length <= 2'd0;
    end else if (toggle_change) begin
      run_length <= 2'd1;
    end else if (run_length == 2'd1 || run_length == 2'd2) begin
      run_length <= run_length + 2'd1;
    end
  end

  // a change after a run of two is seen in the cycle of slot 3, so the
  // counter register starts at slot 4
  assign lock_found  = !locked && toggle_change && run_length == 2'd2;
  assign locked_next = locked | lock_found;

  always_comb begin
    if (locked) begin
      slot_next = (slot == LAST_SLOT) ? 3'd0 : slot + 3'd1;
    end else if (lock_found) begin
      slot_next = LAST_SLOT;
    end else begin
      slot_next = slot;
    end
  end

  // slot counter
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      locked    <= 1'b0;
      slot      <= 3'd0;
      copy_load <= 1'b0;
    end else begin
      locked    <= locked_next;
      slot      <= slot_next;
      copy_load <= locked_next && (slot_next == 3'd0 || slot_next == 3'd2);
    end
  end

  // copies since the lock, up to the sixth
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      copy_count <= 3'd0;
    end else if (copy_load && copy_count != FILL_COPIES) begin
      copy_count <= copy_count + 3'd1;
    end
  end

  // the flag in the copy stays high until rst_n once set, so every
  // crossing after the first valid one is valid too
  assign copy_valid = copy_count == FILL_COPIES && core_bcr_seen;
  assign running    = copy_valid;

endmodule
