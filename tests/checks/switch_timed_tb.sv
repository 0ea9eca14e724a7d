`timescale 1ns/1fs

module switch_timed_tb;

  localparam realtime CORE_PERIOD = 9.98;
  localparam realtime BC_PERIOD = 24.95;
  localparam realtime BC2X_PERIOD = 12.475;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime HCLK_PHASE = 3.217;
  // the clocks start on a common rising edge, once the inputs have settled
  // from the unknown start, so that no first edge samples a net in transit
  localparam realtime CLOCK_START = 2 * BC_PERIOD;
  localparam realtime MIN_PHASE = BC2X_PERIOD / 2;
  localparam realtime TOLERANCE = 0.001;
  // no fmt_clk pulse may be narrower than half the faster period (Kingaroy-TPP
  // requirements, Hand-off)
  localparam realtime HIGH_FLOOR = MIN_PHASE;
  // a high phase is held to the floor to the simulation's time step
  localparam realtime FLOOR_TOLERANCE = 1.0e-6;
  // a steady phase may lie this far from half the period (Kingaroy-TPP
  // specification, Clocks)
  localparam realtime DUTY_LIMIT = 0.3;
  // inputs change this long after the clock reaches their port registers,
  // inside the 0 to 10 ns that the constraints allow
  localparam realtime INPUT_DELAY = 2.0;
  localparam realtime BUS_DELAY = 1.0;
  // the serializer needs the outputs 5.6 ns ahead of its edge at 10.24 Gb/s
  localparam realtime OUTPUT_WINDOW = BC2X_PERIOD - 5.6;
  // an edge at the switch output belongs to the latest pll edge no more than
  // this far back
  localparam realtime SWITCH_DELAY_LIMIT = 3.0;
  localparam realtime RST_N_LENGTH = 200.0;
  localparam realtime HRESETN_LENGTH = 100.0;
  localparam realtime PLL_FROM = RST_N_LENGTH + 4 * BC_PERIOD;
  localparam int LATENCY = 9;
  localparam int ORBIT = 3564;
  localparam int TOWERS = 24;
  localparam int LANES = 6;
  localparam int SWITCHES = 16;
  localparam int PHASE_BINS = 4;
  localparam int RESET_OFFSETS = 8;
  localparam int RESETS_PLANNED = 2 * RESET_OFFSETS;
  localparam int FRAMES_AFTER_CHANGE = 8;
  localparam int AHB_WAIT_LIMIT = 100;
  localparam int RUNNING_LIMIT = 60;
  localparam realtime TIME_LIMIT = 200000.0;
  localparam int REPORTED = 12;

  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] COEF0 = 16'h0010;
  localparam logic [15:0] STATUS = 16'h0024;
  localparam logic [15:0] GAIN0 = 16'h0040;

  logic         core_clk = 1'b0;
  logic         bc_clk = 1'b0;
  logic         bc2x_clk = 1'b0;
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

  // fmt_clk at the switch output and at the clock pins of four registers
  // of the south band: the reset synchronizer at the west end of the domain,
  // the output port registers, a holding register in the middle and one at
  // the east end
  localparam int POINTS = 5;
  localparam int SWITCH_OUTPUT = 0;
  localparam int PORT_REGISTER = 2;
  wire [POINTS-1:0] fmt_points;
  assign fmt_points[0] = dut.\u_clocks.u_fmt_nand .Y;
  assign fmt_points[1] = dut.\u_clocks.u_rst_fmt_sync.stage2$_DFF_P_ .CLK;
  assign fmt_points[2] = dut.\u_formatter.ser_valid$_DFF_P_ .CLK;
  assign fmt_points[3] = dut.\u_formatter.held_word[72]$_DFF_P_ .CLK;
  assign fmt_points[4] = dut.\u_formatter.held_word[49]$_DFF_P_ .CLK;
  string point_names [POINTS] = '{"u_clocks.u_fmt_nand/Y", "u_clocks.u_rst_fmt_sync.stage2/CLK",
                                  "u_formatter.ser_valid/CLK", "u_formatter.held_word[72]/CLK",
                                  "u_formatter.held_word[49]/CLK"};

  // core_clk at the ungated register pins with the longest and the shortest
  // high phase at the slow corner
  localparam int CORE_POINTS = 2;
  wire [CORE_POINTS-1:0] core_points;
  assign core_points[0] = dut.\g_lane[1].u_lane.tap_sample[3]$_DFF_P_ .CLK;
  assign core_points[1] = dut.\g_lane[0].u_lane.tap_sample[114]$_DFF_P_ .CLK;
  string core_point_names [CORE_POINTS] = '{"g_lane[1].u_lane.tap_sample[3]/CLK", "g_lane[0].u_lane.tap_sample[114]/CLK"};

  wire bc_leg_enable = dut.\u_clocks.u_fmt_bc_nand .B;
  wire bc2x_leg_enable = dut.\u_clocks.u_fmt_bc2x_nand .B;
  wire bc_reset_n = dut.\u_clocks.u_rst_bc_sync.u_bypass .X;
  wire rate_register = dut.\u_config.rate$_SDFFE_PP0P_ .Q;
  wire switch_select = dut.\u_formatter.fmt_sel_bc2x$_SDFF_PP1_ .Q;

  // board clocks: the digitizer and the bus master work on the clock as
  // their port registers receive it, and the serializer on fmt_clk at the
  // output registers
  wire capture_clock = dut.\u_capture.capture_sample[0]$_DFF_P_ .CLK;
  wire bus_clock = dut.\u_ahb.ahb_readyout$_DFFE_PN1P_ .CLK;
  wire serializer_clock = fmt_points[PORT_REGISTER];

  // pll clocks rise together every 49.9 ns from CLOCK_START
  initial begin
    #(CLOCK_START);
    fork
      forever begin
        core_clk = 1'b1;
        #(CORE_PERIOD / 2);
        core_clk = 1'b0;
        #(CORE_PERIOD / 2);
      end
      forever begin
        bc_clk = 1'b1;
        #(BC_PERIOD / 2);
        bc_clk = 1'b0;
        #(BC_PERIOD / 2);
      end
      forever begin
        bc2x_clk = 1'b1;
        #(BC2X_PERIOD / 2);
        bc2x_clk = 1'b0;
        #(BC2X_PERIOD / 2);
      end
    join
  end

  initial begin
    #(HCLK_PHASE + 2 * HCLK_PERIOD);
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
  realtime last_bc_rise = 0.0;
  realtime last_capture_rise = 0.0;
  bit bcr_captured [int];
  int bcr_gap = 2;

  always @(posedge bc_clk) last_bc_rise = $realtime;

  always @(posedge capture_clock) begin
    last_capture_rise = $realtime;
    bcr_captured[crossing_at(last_bc_rise)] = dig_bcr;
    #(INPUT_DELAY);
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

  // fmt_clk phases
  // every high phase from the release of rst_n on is held to half a bc2x_clk
  // period. The clock path rises and falls at slightly different delays,
  // which lengthens or shortens the steady low phase at a register, so a low
  // phase after the first rate write is held to half the period or to the
  // steady low phase at 10.24 Gb/s before that write, whichever is shorter,
  // and one before that write to half the period less the duty cycle limit.
  // +listed_high_phase=NS names the shortest high phase that the pending list
  // accepts as a miss of the floor at this corner: a high phase under the
  // floor and not more than 1 ps under that figure is reported as a listed
  // miss, a shorter one fails; without it no miss is accepted
  realtime listed_high_phase = HIGH_FLOOR;
  bit high_listed = 0;
  int listed_misses = 0;
  realtime shortest_listed = 1.0e9;
  string shortest_listed_point = "";

  initial begin
    if ($value$plusargs("listed_high_phase=%f", listed_high_phase)) begin
      high_listed = 1;
      if (listed_high_phase <= 0.0 || listed_high_phase >= HIGH_FLOOR) begin
        $fatal(1, "listed_high_phase %0.4f ns is not a miss of the %0.4f ns floor", listed_high_phase, HIGH_FLOOR);
      end
      $display("high phases from %0.4f ns up to the %0.4f ns floor are accepted as the listed miss",
               listed_high_phase, HIGH_FLOOR);
    end
  end

  bit reference_open = 1;
  realtime last_change [POINTS];
  logic last_value [POINTS];
  bit clean [POINTS];
  realtime shortest [POINTS][2];
  realtime reference [POINTS][2];
  int phases [POINTS];
  int short_of_spec [POINTS];
  realtime last_switch_rise_grid = -1.0;
  realtime latest_switch_delay = 0.0;
  bit new_leg = 0;
  int leg_starts = 0;
  int high_phases = 0;

  initial begin
    for (int point = 0; point < POINTS; point++) begin
      shortest[point] = '{1.0e9, 1.0e9};
      reference[point] = '{1.0e9, 1.0e9};
    end
  end

  function automatic void watch_point(int point, logic value);
    realtime now = $realtime;
    if (now < RST_N_LENGTH) return;
    if ($isunknown(value)) begin
      fail($sformatf("fmt_clk unknown at %s", point_names[point]));
      clean[point] = 0;
      return;
    end
    if (clean[point] && value === last_value[point]) begin
      fail($sformatf("glitch of zero width on fmt_clk at %s", point_names[point]));
    end else if (clean[point]) begin
      automatic realtime length = now - last_change[point];
      automatic int kind = last_value[point];
      automatic realtime limit = reference[point][kind] > MIN_PHASE ? MIN_PHASE : reference[point][kind];
      if (reference_open) limit = MIN_PHASE - DUTY_LIMIT;
      if (kind) limit = HIGH_FLOOR;
      if (reference_open && length < reference[point][kind]) reference[point][kind] = length;
      if (kind && high_listed && length < HIGH_FLOOR - FLOOR_TOLERANCE && length >= listed_high_phase - TOLERANCE) begin
        listed_misses++;
        if (length < shortest_listed) begin
          shortest_listed = length;
          shortest_listed_point = point_names[point];
        end
      end else if (length < limit - (kind ? FLOOR_TOLERANCE : TOLERANCE)) begin
        fail($sformatf("fmt_clk %s phase of %0.4f ns at %s, shorter than %0.4f ns%s", kind ? "high" : "low",
                       length, point_names[point], limit,
                       kind && high_listed ? $sformatf(" and than the listed %0.4f ns", listed_high_phase) : ""));
      end
      if (length < shortest[point][kind]) shortest[point][kind] = length;
      if (length < MIN_PHASE - TOLERANCE) short_of_spec[point]++;
      phases[point]++;
      if (point == SWITCH_OUTPUT && kind == 1) high_phases++;
    end
    clean[point] = 1;
    last_change[point] = now;
    last_value[point] = value;

    // each edge at the switch output is traced to the pll edge that made it
    if (point == SWITCH_OUTPUT) begin
      automatic realtime grid = $floor(now / MIN_PHASE + TOLERANCE / MIN_PHASE) * MIN_PHASE;
      if (now - grid > latest_switch_delay) latest_switch_delay = now - grid;
      if (now - grid > SWITCH_DELAY_LIMIT) begin
        fail($sformatf("fmt_clk edge %0.4f ns after the last pll edge", now - grid));
      end
      if (value === 1'b1) begin
        last_switch_rise_grid = grid;
        if (new_leg) begin
          if (!on_grid(grid, BC_PERIOD)) fail("first fmt_clk edge of a new leg off a bc_clk edge");
          new_leg = 0;
          leg_starts++;
        end
      end
    end
  endfunction

  for (genvar point = 0; point < POINTS; point++) begin : g_point
    always @(fmt_points[point]) watch_point(point, fmt_points[point]);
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
      if ($realtime >= PLL_FROM && $isunknown({ser_valid, ser_first})) begin
        fail($sformatf("ser_valid %b ser_first %b", ser_valid, ser_first));
      end
      if ($realtime >= HRESETN_LENGTH + 4 * HCLK_PERIOD && $isunknown({ahb_readyout, ahb_resp})) begin
        fail($sformatf("ahb_readyout %b ahb_resp %b", ahb_readyout, ahb_resp));
      end
      #1.0;
    end
  end

  // outputs settle inside the serializer's window after each edge
  realtime last_output_clock = -1.0;
  realtime latest_output_change = 0.0;

  always @(ser_word or ser_valid or ser_first) begin
    if ($realtime >= PLL_FROM) begin
      automatic realtime settle = $realtime - last_output_clock;
      if (settle > latest_output_change) latest_output_change = settle;
      if (settle > OUTPUT_WINDOW) begin
        fail($sformatf("serializer output changed %0.4f ns after the fmt_clk edge at its register", settle));
      end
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
  int first_marker_frame = 0;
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
      if (first_marker_frame == 0) first_marker_frame = frames_since_change;
    end
  endfunction

  // launch is the pll edge of the word, and launch_clock the edge at the
  // output registers, which is compared with the end of the write
  function automatic void judge_word(realtime launch, realtime launch_clock, logic valid, logic first,
                                     logic [111:0] word);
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
      first_marker_frame = 0;
    end

    // rate change: the old rate until ser_valid falls, then nothing valid
    if (state == FALL && !valid) begin
      if (!boundary) fail("ser_valid fell inside a crossing");
      valid_fell = launch_clock;
      state = RETURN;
      first_pending = 0;
    end
    if (state == RETURN) begin
      if (!valid) return;
      if (!boundary) fail("ser_valid returned off a bc_clk edge");
      if (!first) fail("ser_valid returned without ser_first");
      valid_returned = launch_clock;
      slow = new_slow;
      state = RUN;
      previous_launch = -1.0;
      frames_since_change = 0;
      markers_since_change = 0;
      first_marker_frame = 0;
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

  // the serializer takes at each edge the word of the edge before
  realtime word_launch = -1.0;
  realtime word_launch_clock = -1.0;

  always @(posedge serializer_clock) begin
    if ($realtime >= PLL_FROM && word_launch >= 0) begin
      judge_word(word_launch, word_launch_clock, ser_valid, ser_first, ser_word);
    end
    word_launch = last_switch_rise_grid;
    word_launch_clock = $realtime;
    last_output_clock = $realtime;
  end

  // steady phases
  // a phase of fmt_clk counts where the output has run at one rate for two
  // frames at both of its edges, and goes to the bin of that rate
  localparam int STEADY_FRAMES = 2;
  localparam int DUTY_POINTS = POINTS + CORE_POINTS;
  localparam int DUTY_BINS = 3;
  localparam int CORE_BIN = 2;
  string bin_names [DUTY_BINS] = '{"fmt_clk at 10.24 Gb/s", "fmt_clk at 5.12 Gb/s", "core_clk"};
  realtime bin_halves [DUTY_BINS] = '{BC2X_PERIOD / 2, BC_PERIOD / 2, CORE_PERIOD / 2};
  realtime steady_shortest [DUTY_POINTS][DUTY_BINS][2];
  realtime steady_longest [DUTY_POINTS][DUTY_BINS][2];
  int steady_count [DUTY_POINTS][DUTY_BINS][2];
  realtime steady_edge [DUTY_POINTS];
  int steady_bin [DUTY_POINTS];

  initial begin
    for (int point = 0; point < DUTY_POINTS; point++) begin
      steady_bin[point] = -1;
      for (int bin = 0; bin < DUTY_BINS; bin++) begin
        steady_shortest[point][bin] = '{1.0e9, 1.0e9};
        steady_longest[point][bin] = '{0.0, 0.0};
        steady_count[point][bin] = '{0, 0};
      end
    end
  end

  function automatic int fmt_bin();
    if ($realtime < PLL_FROM || state != RUN || frames_since_change < STEADY_FRAMES) return -1;
    return slow;
  endfunction

  function automatic void steady_edge_at(int point, int bin, logic value);
    if ($isunknown(value)) bin = -1;
    if (bin >= 0 && bin == steady_bin[point]) begin
      automatic realtime length = $realtime - steady_edge[point];
      automatic int kind = !value;
      if (length < steady_shortest[point][bin][kind]) steady_shortest[point][bin][kind] = length;
      if (length > steady_longest[point][bin][kind]) steady_longest[point][bin][kind] = length;
      steady_count[point][bin][kind]++;
    end
    steady_edge[point] = $realtime;
    steady_bin[point] = bin;
  endfunction

  for (genvar point = 0; point < POINTS; point++) begin : g_steady_fmt
    always @(fmt_points[point]) steady_edge_at(point, fmt_bin(), fmt_points[point]);
  end

  for (genvar point = 0; point < CORE_POINTS; point++) begin : g_steady_core
    always @(core_points[point]) steady_edge_at(POINTS + point, $realtime >= PLL_FROM ? CORE_BIN : -1, core_points[point]);
  end

  function automatic void report_steady(int bin);
    realtime high [2] = '{1.0e9, 0.0};
    realtime low [2] = '{1.0e9, 0.0};
    realtime half = bin_halves[bin];
    realtime departures [4];
    realtime departure = 0.0;
    int first = bin == CORE_BIN ? POINTS : 0;
    int last = bin == CORE_BIN ? DUTY_POINTS - 1 : POINTS - 1;
    for (int point = first; point <= last; point++) begin
      string name = point < POINTS ? point_names[point] : core_point_names[point - POINTS];
      if (steady_count[point][bin][0] == 0 || steady_count[point][bin][1] == 0) begin
        fail($sformatf("no steady phases of %s at %s", bin_names[bin], name));
        continue;
      end
      $display("steady %s at %s: high %0.4f to %0.4f ns, low %0.4f to %0.4f ns, half period %0.4f ns, %0d phases",
               bin_names[bin], name, steady_shortest[point][bin][1], steady_longest[point][bin][1],
               steady_shortest[point][bin][0], steady_longest[point][bin][0], half,
               steady_count[point][bin][0] + steady_count[point][bin][1]);
      // the switch output is no register pin
      if (point == SWITCH_OUTPUT) continue;
      if (steady_shortest[point][bin][1] < high[0]) high[0] = steady_shortest[point][bin][1];
      if (steady_longest[point][bin][1] > high[1]) high[1] = steady_longest[point][bin][1];
      if (steady_shortest[point][bin][0] < low[0]) low[0] = steady_shortest[point][bin][0];
      if (steady_longest[point][bin][0] > low[1]) low[1] = steady_longest[point][bin][0];
    end
    departures = '{half - high[0], high[1] - half, half - low[0], low[1] - half};
    foreach (departures[index]) begin
      if (departures[index] > departure) departure = departures[index];
    end
    $display("steady %s at the register clock pins: high %0.4f to %0.4f ns, low %0.4f to %0.4f ns, %0.4f ns at most from half the period %0.4f ns",
             bin_names[bin], high[0], high[1], low[0], low[1], departure, half);
  endfunction

  // AHB-Lite master, one transfer at a time
  task automatic transfer(input logic [15:0] address, input logic write, input logic [31:0] data,
                          output logic [31:0] read_data, output realtime finished, input bit on_edge = 0);
    int waits = 0;
    if (!on_edge) @(posedge bus_clock);
    #(BUS_DELAY);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = write;
    ahb_size = 3'd2;
    do begin
      @(posedge bus_clock);
      if (++waits > AHB_WAIT_LIMIT) $fatal(1, "time-out: AHB address phase at 0x%04h", address);
    end while (ahb_readyout !== 1'b1);
    #(BUS_DELAY);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = data;
    waits = 0;
    do begin
      @(posedge bus_clock);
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

  // rst_n during a rate change, placed by the crossing in which the bc_clk
  // domain takes it against the crossing in which the switch select changes
  localparam int RESET_CLASSES = 4;
  string class_names [RESET_CLASSES] = '{"before the select change", "with the select change",
                                         "one crossing after it", "two or more crossings after it"};
  int resets = 0;
  int reset_classes [2][RESET_CLASSES];
  realtime select_changed = -1.0;
  bit select_watched = 0;

  always @(switch_select) begin
    if (select_watched && select_changed < 0) select_changed = $realtime;
  end

  task automatic assert_reset(bit rate);
    int class_index;
    state = RESET;
    first_pending = 0;
    reset_asserted = $realtime;
    rst_n = 1'b0;
    @(negedge bc_reset_n);
    select_watched = 0;
    if (select_changed < 0) class_index = 0;
    else class_index = 1 + ($realtime - select_changed > BC_PERIOD / 2) + ($realtime - select_changed > 3 * BC_PERIOD / 2);
    reset_classes[rate][class_index]++;
    $display("  rst_n low at %0.3f ns, taken by the bc_clk domain %s", reset_asserted, class_names[class_index]);
  endtask

  task automatic release_reset();
    #(RST_N_LENGTH - ($realtime - reset_asserted));
    rst_n = 1'b1;
    reset_released = $realtime;
    repeat (10) @(posedge bus_clock);
    wait_running();
    wait_output(FRAMES_AFTER_CHANGE);
    resets++;
  endtask

  // a rate write that starts in a given half period of bc2x_clk within
  // bc_clk; without reset_after it is judged once ser_valid has returned,
  // with it rst_n falls that many crossings after the core takes the rate
  int switches = 0;
  int phase_count [2][PHASE_BINS];
  realtime latest_return [2] = '{0.0, 0.0};
  int latest_marker [2] = '{0, 0};

  task automatic start_in_phase(int bin);
    int edges = 0;
    do begin
      @(posedge bus_clock);
      if (++edges > AHB_WAIT_LIMIT) $fatal(1, "time-out: no hclk edge in half period %0d of bc_clk", bin);
    end while (int'($floor(($realtime + BUS_DELAY - last_capture_rise) / MIN_PHASE)) % PHASE_BINS != bin);
  endtask

  task automatic change_rate(bit rate, int bin, real reset_after = -1.0);
    logic [31:0] read_data;
    realtime finished;
    realtime request;
    realtime phase;
    reference_open = 0;
    valid_fell = -1.0;
    valid_returned = -1.0;
    new_slow = rate;
    start_in_phase(bin);
    request = $realtime + BUS_DELAY;
    phase = request - last_capture_rise;
    if (phase >= BC_PERIOD) phase -= BC_PERIOD;
    state = FALL;

    if (reset_after >= 0) begin
      select_changed = -1.0;
      select_watched = 1;
      fork
        transfer(CONTROL, 1'b1, {31'b0, rate}, read_data, finished, 1);
      join_none
      @(rate_register);
      $display("rate %s: write from %0.3f ns, taken by the core at %0.3f ns, rst_n falls %0.2f crossings later",
               rate ? "5.12" : "10.24", request, $realtime, reset_after);
      #(reset_after * BC_PERIOD);
      assert_reset(rate);
      wait fork;
      release_reset();
      return;
    end

    transfer(CONTROL, 1'b1, {31'b0, rate}, read_data, finished, 1);
    write_end = finished;
    phase_count[rate][bin]++;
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
      if (valid_returned - write_end > latest_return[rate]) latest_return[rate] = valid_returned - write_end;
      if (first_marker_frame > latest_marker[rate]) latest_marker[rate] = first_marker_frame;
    end
    $display("rate %s: write from %0.3f ns (%0.3f ns into bc_clk) to %0.3f ns, ser_valid fell at %+0.3f and returned at %+0.3f crossings from its end",
             rate ? "5.12" : "10.24", request, phase, write_end, (valid_fell - write_end) / BC_PERIOD, (valid_returned - write_end) / BC_PERIOD);
    switches++;
  endtask

  // run
  real reset_offsets [RESET_OFFSETS] = '{0.1, 0.4, 0.7, 1.0, 1.3, 1.6, 1.9, 2.2};
  int coefficients [5] = '{2, 12, 16, 6, -4};

  initial begin
    fork
      #(RST_N_LENGTH) rst_n = 1'b1;
      #(HRESETN_LENGTH) hresetn = 1'b1;
    join
    repeat (10) @(posedge bus_clock);

    for (int index = 0; index < 5; index++) begin
      write_register(COEF0 + 16'(4 * index), 32'(coefficients[index]) & 32'h3f);
    end
    for (int tower = 0; tower < TOWERS; tower++) begin
      write_register(GAIN0 + 16'(4 * tower), 32'd1 + 32'(tower % 4));
    end
    wait_running();
    wait_output(FRAMES_AFTER_CHANGE);

    // writes in every half period of bc2x_clk within bc_clk, both ways
    for (int index = 0; index < SWITCHES; index++) begin
      change_rate(!slow, index / 2 % PHASE_BINS);
    end

    // rst_n during a rate change, both ways
    for (int direction = 0; direction < 2; direction++) begin
      for (int index = 0; index < RESET_OFFSETS; index++) begin
        if (direction == 1) change_rate(1'b1, index % PHASE_BINS);
        change_rate(!direction, (index + 2) % PHASE_BINS, reset_offsets[index]);
      end
    end

    repeat (4) @(posedge bc_clk);
    $display("%0d rate changes and %0d resets, %0d frames with %0d bunch-0 markers and %0d with a sum above 0",
             switches, resets, frames, markers, busy_frames);
    for (int point = 0; point < POINTS; point++) begin
      $display("fmt_clk at %s: shortest high %0.4f ns (floor %0.4f ns), low %0.4f ns; steady 10.24 Gb/s high %0.4f ns, low %0.4f ns; %0d of %0d phases under %0.4f ns",
               point_names[point], shortest[point][1], HIGH_FLOOR, shortest[point][0], reference[point][1],
               reference[point][0], short_of_spec[point], phases[point], MIN_PHASE);
      if (reference[point][0] > 1.0e8 || reference[point][1] > 1.0e8) begin
        fail($sformatf("no steady phases at %s", point_names[point]));
      end
    end
    for (int bin = 0; bin < DUTY_BINS; bin++) begin
      report_steady(bin);
    end
    $display("switch output edges up to %0.4f ns after their pll edge, serializer outputs settled up to %0.4f ns after their clock (limit %0.4f ns)",
             latest_switch_delay, latest_output_change, OUTPUT_WINDOW);
    $display("realignment: ser_valid returned at most %0.3f crossings after the write to 5.12 Gb/s and %0.3f to 10.24 Gb/s (limit 4), first bunch-0 marker by frame %0d and %0d",
             latest_return[1] / BC_PERIOD, latest_return[0] / BC_PERIOD, latest_marker[1], latest_marker[0]);
    $display("writes by half period of bc2x_clk in bc_clk: to 5.12 Gb/s %0d %0d %0d %0d, to 10.24 Gb/s %0d %0d %0d %0d",
             phase_count[1][0], phase_count[1][1], phase_count[1][2], phase_count[1][3],
             phase_count[0][0], phase_count[0][1], phase_count[0][2], phase_count[0][3]);
    for (int rate = 0; rate < 2; rate++) begin
      $display("resets during the change to %s Gb/s: %0d %s, %0d %s, %0d %s, %0d %s", rate ? "5.12" : "10.24",
               reset_classes[rate][0], class_names[0], reset_classes[rate][1], class_names[1],
               reset_classes[rate][2], class_names[2], reset_classes[rate][3], class_names[3]);
    end
    $display("%0d switch legs started", leg_starts);

    for (int rate = 0; rate < 2; rate++) begin
      for (int bin = 0; bin < PHASE_BINS; bin++) begin
        if (phase_count[rate][bin] == 0) fail($sformatf("no write to %s Gb/s in half period %0d of bc2x_clk",
                                                        rate ? "5.12" : "10.24", bin));
      end
      for (int class_index = 1; class_index < 3; class_index++) begin
        if (reset_classes[rate][class_index] == 0) begin
          fail($sformatf("no reset %s to %s Gb/s", class_names[class_index], rate ? "5.12" : "10.24"));
        end
      end
    end
    if (switches != SWITCHES + RESET_OFFSETS) begin
      fail($sformatf("%0d rate changes judged, %0d planned", switches, SWITCHES + RESET_OFFSETS));
    end
    if (resets != RESETS_PLANNED) fail($sformatf("%0d resets judged, %0d planned", resets, RESETS_PLANNED));
    if (leg_starts < SWITCHES + RESET_OFFSETS) begin
      fail($sformatf("%0d legs started, %0d planned", leg_starts, SWITCHES + RESET_OFFSETS));
    end
    if (high_phases < int'(($realtime - RST_N_LENGTH) / BC_PERIOD) - 1) begin
      fail($sformatf("%0d fmt_clk pulses, fewer than one in each bc_clk period", high_phases));
    end
    if (frames < (SWITCHES + RESETS_PLANNED) * FRAMES_AFTER_CHANGE) fail("fewer frames judged than planned");
    if (busy_frames < SWITCHES * FRAMES_AFTER_CHANGE) fail("fewer frames with a sum above 0 than planned");
    if (errors > 0) $fatal(1, "timed rate switch failed with %0d errors", errors);
    if (listed_misses > 0) begin
      $display("FAIL high_phase: %0d fmt_clk high phases under the %0.4f ns floor, the shortest %0.4f ns at %s, listed as pending down to %0.4f ns",
               listed_misses, HIGH_FLOOR, shortest_listed, shortest_listed_point, listed_high_phase);
      $display("timed rate switch passed but for the listed high phase miss");
    end else begin
      if (high_listed) $display("every high phase meets the %0.4f ns floor: the pending row is no longer needed", HIGH_FLOOR);
      $display("timed rate switch passed");
    end
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $fatal(1, "time-out: the run passed %0.0f ns", TIME_LIMIT);
  end

endmodule
