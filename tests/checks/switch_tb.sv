`timescale 1ns/1fs

module switch_tb;

  localparam realtime CORE_PERIOD = 9.98;
  localparam realtime BC_PERIOD = 24.95;
  localparam realtime BC2X_PERIOD = 12.475;
  localparam realtime FRAME_PERIOD = 2 * BC_PERIOD;
  localparam realtime HCLK_PERIOD = 20.0;
  // hclk edges stay off the pll edges and off the flop delay after them, so
  // no flop samples a signal in the step in which it changes
  localparam realtime HCLK_PHASE = 3.217;
  localparam realtime MIN_PHASE = BC2X_PERIOD / 2;
  localparam realtime TOLERANCE = 0.001;
  localparam realtime CLOCK_TO_OUTPUT = 1.0;
  localparam realtime SAMPLE_DELAY = 3.0;
  localparam realtime RST_N_LENGTH = 200.0;
  localparam realtime HRESETN_LENGTH = 100.0;
  localparam realtime PLL_FROM = RST_N_LENGTH + 4 * BC_PERIOD;
  localparam realtime AHB_FROM = HRESETN_LENGTH + 4 * HCLK_PERIOD;
  localparam int LATENCY = 9;
  localparam int ORBIT = 3564;
  localparam int TOWERS = 24;
  localparam int LANES = 6;
  localparam int SWITCHES = 8;
  localparam int RESET_OFFSETS = 4;
  localparam int SWITCHES_PLANNED = SWITCHES + RESET_OFFSETS;
  localparam int RESETS_PLANNED = 2 * RESET_OFFSETS;
  localparam int FRAMES_AFTER_CHANGE = 8;
  localparam int SLOTS_PLANNED = 4;
  localparam int AHB_WAIT_LIMIT = 100;
  localparam int RUNNING_LIMIT = 60;
  localparam realtime TIME_LIMIT = 100000.0;
  localparam int REPORTED = 12;

  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] COEF0 = 16'h0010;
  localparam logic [15:0] STATUS = 16'h0024;
  localparam logic [15:0] GAIN0 = 16'h0040;

  logic         core_clk = 1'b1;
  logic         bc_clk = 1'b1;
  logic         bc2x_clk = 1'b1;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [287:0] dig_sample = '0;
  logic         dig_bcr = 1'b0;
  logic         ahb_sel = 1'b0;
  logic [15:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = '0;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = 3'd2;
  logic [31:0]  ahb_wdata = '0;

  wire [111:0] ser_word;
  wire         ser_valid;
  wire         ser_first;
  wire [31:0]  ahb_rdata;
  wire         ahb_readyout;
  wire         ahb_resp;
  wire [15:0]  scan_out;

  kingaroy_tpp dut (
    .bc_clk       (bc_clk),
    .core_clk     (core_clk),
    .bc2x_clk     (bc2x_clk),
    .hclk         (hclk),
    .scan_clk     (1'b0),
    .rst_n        (rst_n),
    .hresetn      (hresetn),
    .dig_sample   (dig_sample),
    .dig_bcr      (dig_bcr),
    .ser_word     (ser_word),
    .ser_valid    (ser_valid),
    .ser_first    (ser_first),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // switch output and leg enables, by the fixed instance names of the switch
  wire fmt_clk = dut.\u_clocks.u_fmt_nand .Y;
  wire bc_leg_enable = dut.\u_clocks.u_fmt_bc_nand .B;
  wire bc2x_leg_enable = dut.\u_clocks.u_fmt_bc2x_nand .B;

  // pll clocks rise together every 49.9 ns from 0
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(BC_PERIOD / 2) bc_clk = ~bc_clk;
  always #(BC2X_PERIOD / 2) bc2x_clk = ~bc2x_clk;

  initial begin
    #(HCLK_PHASE);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2);
    end
  end

  int errors = 0;

  function automatic void fail(string message);
    if (errors < REPORTED) begin
      $display("%0.4f ns: %s", $realtime, message);
    end
    errors++;
  endfunction

  function automatic bit near(realtime value, realtime target);
    return value > target - TOLERANCE && value < target + TOLERANCE;
  endfunction

  function automatic bit on_grid(realtime value, realtime period);
    realtime steps = value / period;
    return near(value, $floor(steps + 0.5) * period);
  endfunction

  function automatic int crossing_at(realtime value);
    return int'($floor(value / BC_PERIOD + 0.5));
  endfunction

  // traffic
  // dig_bcr rises every one to four crossings, so that every four
  // consecutive frames hold a bunch-0 marker and the counter never wraps
  bit bcr_captured [int];
  int bcr_gap = 2;

  always @(posedge bc_clk) begin
    bcr_captured[crossing_at($realtime)] = dig_bcr;
    #2.0;
    for (int tower = 0; tower < TOWERS; tower++) begin
      dig_sample[12*tower +: 12] = 12'($urandom);
    end
    bcr_gap--;
    dig_bcr = bcr_gap == 0;
    if (bcr_gap == 0) begin
      bcr_gap = 1 + $urandom_range(3);
    end
  end

  function automatic bit marker_expected(int crossing);
    int last = crossing;
    while (last > crossing - ORBIT && !(bcr_captured.exists(last) && bcr_captured[last])) begin
      last--;
    end
    return last > crossing - ORBIT && (crossing - last) % ORBIT == 0;
  endfunction

  // fmt_clk phases, leg enables and unknown values
  realtime last_fmt_change;
  realtime last_fmt_rise = -1.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  bit fmt_clean = 0;
  logic last_fmt_value;
  bit new_leg = 0;
  int leg_starts = 0;
  int phases = 0;
  int high_phases = 0;

  always @(fmt_clk) begin
    if ($realtime >= RST_N_LENGTH) begin
      if ($isunknown(fmt_clk)) begin
        fail("fmt_clk unknown");
        fmt_clean = 0;
      end else begin
        if (fmt_clean && fmt_clk === last_fmt_value) begin
          fail("fmt_clk pulse shorter than the time step: a glitch of zero width");
        end else if (fmt_clean) begin
          automatic realtime length = $realtime - last_fmt_change;
          phases++;
          if (fmt_clk === 1'b0) begin
            high_phases++;
            if (length < shortest_high) shortest_high = length;
          end else if (length < shortest_low) begin
            shortest_low = length;
          end
          if (length < MIN_PHASE - TOLERANCE) begin
            fail($sformatf("fmt_clk pulse shorter than %0.4f ns: %s phase of %0.4f ns", MIN_PHASE,
                           fmt_clk ? "low" : "high", length));
          end
          if (!on_grid($realtime, MIN_PHASE)) begin
            fail("fmt_clk edge off the half-period grid of bc2x_clk");
          end
        end
        fmt_clean = 1;
        last_fmt_change = $realtime;
        last_fmt_value = fmt_clk;
        if (fmt_clk === 1'b1) begin
          last_fmt_rise = $realtime;
          if (new_leg) begin
            if (!on_grid($realtime, BC_PERIOD)) fail("first fmt_clk edge of a new leg off a bc_clk edge");
            new_leg = 0;
            leg_starts++;
          end
        end
      end
    end
  end

  always @(posedge bc_leg_enable or posedge bc2x_leg_enable) begin
    if ($realtime >= RST_N_LENGTH) new_leg = 1;
  end

  always @(bc_leg_enable or bc2x_leg_enable) begin
    if ($realtime >= RST_N_LENGTH) begin
      if ($isunknown({bc_leg_enable, bc2x_leg_enable})) begin
        fail("switch leg enable unknown");
      end else if (bc_leg_enable && bc2x_leg_enable) begin
        fail("both switch legs enabled");
      end
    end
  end

  initial begin
    #0.5;
    forever begin
      if ($realtime >= RST_N_LENGTH && $isunknown(fmt_clk)) fail("fmt_clk unknown");
      if ($realtime >= PLL_FROM && $isunknown({ser_valid, ser_first})) begin
        fail($sformatf("ser_valid %b ser_first %b", ser_valid, ser_first));
      end
      if ($realtime >= AHB_FROM && $isunknown({ahb_readyout, ahb_resp})) begin
        fail($sformatf("ahb_readyout %b ahb_resp %b", ahb_readyout, ahb_resp));
      end
      #1.0;
    end
  end

  // outputs change only one flop delay after a rising edge of fmt_clk
  always @(ser_word or ser_valid or ser_first) begin
    if ($realtime >= PLL_FROM && !near($realtime - last_fmt_rise, CLOCK_TO_OUTPUT)) begin
      fail("serializer output changed away from a fmt_clk edge");
    end
  end

  // output words
  typedef enum {RUN, FALL, RETURN, RESET} phase_t;

  phase_t state = RESET;
  bit slow = 0;
  bit new_slow = 0;
  realtime previous_launch = -1.0;
  realtime write_end = -1.0;
  realtime valid_fell = -1.0;
  realtime valid_returned = -1.0;
  realtime reset_asserted = -1.0;
  realtime reset_released = -1.0;
  bit first_pending = 0;
  logic [111:0] first_word;
  realtime first_launch;
  int frames_since_change = 0;
  int markers_since_change = 0;
  int frames = 0;
  int markers = 0;
  int busy_frames = 0;

  function automatic void judge_frame(realtime launch, logic [111:0] word0, logic [111:0] word1, bit frame_slow);
    int crossing = crossing_at(launch) - LATENCY;
    bit marker;
    if ($isunknown({word0, word1})) begin
      fail($sformatf("unknown bits in the frame of crossing %0d", crossing));
      return;
    end
    if (frame_slow) begin
      if (word0[111:80] !== '0) fail("5.12 Gb/s word with bits 111:80 set");
      if (^word0[79:0] !== 1'b0) fail("5.12 Gb/s word with wrong parity");
      for (int lane = 0; lane < LANES; lane++) begin
        if ((word0[9*lane +: 9] != 0) != (word0[54+4*lane +: 4] != 0)) begin
          fail($sformatf("5.12 Gb/s word: sum %0d disagrees with its hit bits", lane));
        end
      end
      marker = word0[78];
      if (word0[53:0] != 0) busy_frames++;
    end else begin
      logic [223:0] frame = {word1, word0};
      if (^frame !== 1'b0) fail("10.24 Gb/s frame with wrong parity");
      for (int lane = 0; lane < LANES; lane++) begin
        int sum = 0;
        for (int tower = 4 * lane; tower < 4 * lane + 4; tower++) begin
          sum += frame[7*tower +: 7];
        end
        if (frame[168+9*lane +: 9] != sum) begin
          fail($sformatf("10.24 Gb/s frame: sum %0d is %0d, its towers add to %0d", lane,
                         frame[168+9*lane +: 9], sum));
        end
      end
      marker = frame[222];
      if (frame[221:168] != 0) busy_frames++;
    end
    if (marker != marker_expected(crossing)) begin
      fail($sformatf("bunch-0 marker %b in the frame of crossing %0d", marker, crossing));
    end
    frames++;
    frames_since_change++;
    if (marker) begin
      markers++;
      if (frames_since_change <= 4) markers_since_change++;
    end
  endfunction

  function automatic void judge_word(realtime launch, logic valid, logic first, logic [111:0] word);
    bit boundary = on_grid(launch, BC_PERIOD);
    bit steady = state == RUN || state == FALL;

    if (launch < PLL_FROM || $isunknown({valid, first})) return;

    // reset: words launched before the synchronizer took rst_n are not judged
    if (state == RESET) begin
      if (reset_asserted >= 0 && launch < reset_asserted + 3 * BC_PERIOD) return;
      if (valid !== 1'b1) return;
      if (reset_released < reset_asserted) begin
        fail("ser_valid high while rst_n is low");
        return;
      end
      if (!boundary || !first) fail("first valid word after reset off a crossing boundary or without ser_first");
      state = RUN;
      slow = 0;
      previous_launch = -1.0;
      frames_since_change = 0;
      markers_since_change = 0;
    end

    // rate change: the old rate until ser_valid falls, then nothing valid
    if (state == FALL && !valid) begin
      if (!boundary) fail("ser_valid fell inside a crossing");
      valid_fell = launch;
      state = RETURN;
      first_pending = 0;
    end
    if (state == RETURN) begin
      if (!valid) return;
      if (!boundary) fail("ser_valid returned off a bc_clk edge");
      if (!first) fail("ser_valid returned without ser_first");
      valid_returned = launch;
      slow = new_slow;
      state = RUN;
      previous_launch = -1.0;
      frames_since_change = 0;
      markers_since_change = 0;
    end

    // the old or the new rate
    if (steady || state == RUN) begin
      if (previous_launch >= 0 && !near(launch - previous_launch, slow ? BC_PERIOD : BC2X_PERIOD)) begin
        fail($sformatf("fmt_clk period of %0.4f ns at %s Gb/s", launch - previous_launch, slow ? "5.12" : "10.24"));
      end
      previous_launch = launch;
      if (slow) begin
        if (!boundary) fail("5.12 Gb/s word off a bc_clk edge");
        if (!valid || !first) fail($sformatf("5.12 Gb/s word with ser_valid %b ser_first %b", valid, first));
        else judge_frame(launch, word, '0, 1);
      end else if (boundary) begin
        if (first_pending) fail("10.24 Gb/s word 0 without word 1");
        if (!valid || !first) fail($sformatf("10.24 Gb/s word 0 with ser_valid %b ser_first %b", valid, first));
        first_pending = valid && first;
        first_word = word;
        first_launch = launch;
      end else begin
        if (!valid || first) fail($sformatf("10.24 Gb/s word 1 with ser_valid %b ser_first %b", valid, first));
        else if (first_pending) judge_frame(first_launch, first_word, word, 0);
        first_pending = 0;
      end
    end
  endfunction

  always @(posedge fmt_clk) begin
    if ($realtime >= PLL_FROM) begin
      fork
        begin
          automatic realtime launch = $realtime;
          #(SAMPLE_DELAY);
          judge_word(launch, ser_valid, ser_first, ser_word);
        end
      join_none
    end
  end

  // AHB-Lite master, one transfer at a time
  task automatic transfer(input logic [15:0] address, input logic write, input logic [31:0] data,
                          output logic [31:0] read_data, output realtime finished);
    int waits = 0;
    @(posedge hclk);
    #1.0;
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = write;
    ahb_size = 3'd2;
    do begin
      @(posedge hclk);
      if (++waits > AHB_WAIT_LIMIT) $fatal(1, "time-out: AHB address phase at 0x%04h", address);
    end while (ahb_readyout !== 1'b1);
    #1.0;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = data;
    waits = 0;
    do begin
      @(posedge hclk);
      if (++waits > AHB_WAIT_LIMIT) $fatal(1, "time-out: AHB data phase at 0x%04h", address);
    end while (ahb_readyout !== 1'b1);
    finished = $realtime;
    read_data = ahb_rdata;
    if (ahb_resp !== 1'b0) fail($sformatf("AHB %s of 0x%04h got ERROR", write ? "write" : "read", address));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    realtime finished;
    transfer(address, 1'b1, data, read_data, finished);
  endtask

  task automatic wait_running();
    logic [31:0] status;
    realtime finished;
    int polls = 0;
    do begin
      transfer(STATUS, 1'b0, '0, status, finished);
      if (++polls > RUNNING_LIMIT) $fatal(1, "time-out: STATUS never showed the running state");
    end while (status[1] !== 1'b1);
  endtask

  task automatic wait_output(int crossings);
    int waited = 0;
    while (!(state == RUN && frames_since_change >= crossings)) begin
      @(posedge bc_clk);
      if (++waited > RUNNING_LIMIT) begin
        $fatal(1, "time-out: %0d crossings without %0d frames at the expected rate", waited, crossings);
      end
    end
  endtask

  // rate write, judged once ser_valid has returned
  int switches = 0;
  int slot_count [5];

  task automatic change_rate(bit rate);
    logic [31:0] read_data;
    realtime finished;
    int slot;
    valid_fell = -1.0;
    valid_returned = -1.0;
    new_slow = rate;
    state = FALL;
    transfer(CONTROL, 1'b1, {31'b0, rate}, read_data, finished);
    write_end = finished;
    slot = int'($floor((write_end - $floor(write_end / FRAME_PERIOD) * FRAME_PERIOD) / CORE_PERIOD));
    slot_count[slot]++;
    wait_output(FRAMES_AFTER_CHANGE);
    if (valid_fell < 0 || valid_returned < 0) begin
      fail("rate change without a fall and return of ser_valid");
    end else begin
      if (valid_fell > write_end + 2 * BC_PERIOD + TOLERANCE) begin
        fail($sformatf("ser_valid fell %0.3f ns after the end of the write", valid_fell - write_end));
      end
      if (valid_returned > write_end + 4 * BC_PERIOD + TOLERANCE) begin
        fail($sformatf("ser_valid returned %0.3f ns after the end of the write", valid_returned - write_end));
      end
      if (markers_since_change == 0) fail("no bunch-0 marker in the first four frames after the rate change");
    end
    $display("rate %s: write ended at %0.3f ns in slot %0d, ser_valid fell %0.3f ns and returned %0.3f ns after",
             rate ? "5.12" : "10.24", write_end, slot, valid_fell - write_end, valid_returned - write_end);
    switches++;
  endtask

  // rst_n at an offset into a high phase of fmt_clk
  int resets = 0;

  task automatic pulse_reset(real fraction, int edges);
    realtime high_length = slow ? BC_PERIOD / 2 : BC2X_PERIOD / 2;
    realtime rise;
    repeat (edges) @(posedge fmt_clk);
    rise = $realtime;
    #(fraction * high_length);
    if (fmt_clk !== 1'b1) fail("rst_n planned inside a high phase of fmt_clk missed it");
    state = RESET;
    first_pending = 0;
    reset_asserted = $realtime;
    rst_n = 1'b0;
    $display("rst_n low at %0.3f ns, %0.3f ns into a high phase of fmt_clk at %s Gb/s",
             $realtime, $realtime - rise, slow ? "5.12" : "10.24");
    #(RST_N_LENGTH);
    rst_n = 1'b1;
    reset_released = $realtime;
    repeat (10) @(posedge hclk);
    wait_running();
    wait_output(FRAMES_AFTER_CHANGE);
    resets++;
  endtask

  // run
  real offsets [RESET_OFFSETS] = '{0.05, 0.35, 0.65, 0.95};
  int coefficients [5] = '{2, 12, 16, 6, -4};
  int slots;

  initial begin
    fork
      #(RST_N_LENGTH) rst_n = 1'b1;
      #(HRESETN_LENGTH) hresetn = 1'b1;
    join
    repeat (10) @(posedge hclk);

    for (int index = 0; index < 5; index++) begin
      write_register(COEF0 + 16'(4 * index), 32'(coefficients[index]) & 32'h3f);
    end
    for (int tower = 0; tower < TOWERS; tower++) begin
      write_register(GAIN0 + 16'(4 * tower), 32'd1 + 32'(tower % 4));
    end
    wait_running();
    wait_output(FRAMES_AFTER_CHANGE);

    for (int index = 0; index < SWITCHES; index++) begin
      repeat (index % 3) @(posedge bc_clk);
      repeat (index) @(posedge hclk);
      change_rate(!slow);
    end

    for (int mode = 0; mode < 2; mode++) begin
      for (int index = 0; index < RESET_OFFSETS; index++) begin
        if (mode == 1) change_rate(1'b1);
        pulse_reset(offsets[index], 1 + index);
      end
    end

    repeat (4) @(posedge bc_clk);
    $display("%0d rate changes and %0d resets, %0d frames with %0d bunch-0 markers and %0d with a sum above 0",
             switches, resets, frames, markers, busy_frames);
    $display("%0d fmt_clk phases from %0.3f ns, shortest high %0.4f ns, shortest low %0.4f ns (limit %0.4f ns)",
             phases, RST_N_LENGTH, shortest_high, shortest_low, MIN_PHASE - TOLERANCE);
    $display("%0d switch legs started", leg_starts);
    $display("rate writes ended in slots %0d %0d %0d %0d %0d", slot_count[0], slot_count[1], slot_count[2],
             slot_count[3], slot_count[4]);
    slots = 0;
    foreach (slot_count[slot]) if (slot_count[slot] > 0) slots++;
    if (slots < SLOTS_PLANNED) fail($sformatf("rate writes ended in %0d slots, fewer than %0d", slots, SLOTS_PLANNED));
    if (switches != SWITCHES_PLANNED) fail($sformatf("%0d rate changes judged, %0d planned", switches, SWITCHES_PLANNED));
    if (leg_starts < SWITCHES_PLANNED + RESET_OFFSETS) begin
      fail($sformatf("%0d legs started, %0d planned", leg_starts, SWITCHES_PLANNED + RESET_OFFSETS));
    end
    if (resets != RESETS_PLANNED) fail($sformatf("%0d resets judged, %0d planned", resets, RESETS_PLANNED));
    if (high_phases < int'(($realtime - RST_N_LENGTH) / BC_PERIOD) - 1) begin
      fail($sformatf("%0d fmt_clk pulses, fewer than one in each bc_clk period", high_phases));
    end
    if (frames < (SWITCHES_PLANNED + RESETS_PLANNED) * FRAMES_AFTER_CHANGE) fail("fewer frames judged than planned");
    if (busy_frames < SWITCHES * FRAMES_AFTER_CHANGE) fail("fewer frames with a sum above 0 than planned");
    if (errors > 0) $fatal(1, "rate switch failed with %0d errors", errors);
    $display("rate switch passed");
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $fatal(1, "time-out: the run passed %0.0f ns", TIME_LIMIT);
  end

endmodule
