module tpp_tb;
  import tpp_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic         bc_clk = 0;
  logic         core_clk = 0;
  logic         bc2x_clk = 0;
  logic         hclk = 0;
  logic         scan_clk = 0;
  logic         rst_n = 0;
  logic         hresetn = 0;
  logic [287:0] dig_sample = '0;
  logic         dig_bcr = 0;
  logic [111:0] ser_word;
  logic         ser_valid;
  logic         ser_first;
  logic         ahb_sel = 0;
  logic [15:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = '0;
  logic         ahb_write = 0;
  logic [2:0]   ahb_size = 3'd2;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready;
  logic [31:0]  ahb_rdata;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  assign ahb_ready = ahb_readyout;

  kingaroy_tpp dut (
    .bc_clk       (bc_clk),
    .core_clk     (core_clk),
    .bc2x_clk     (bc2x_clk),
    .hclk         (hclk),
    .scan_clk     (scan_clk),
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
    .ahb_ready    (ahb_ready),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  tpp_model m = new;

  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 9.98;
  int     crossings_arg = 0;
  int     rate_arg = 0;
  real    hclk_phase_ns = 3.217;

  // the real variable is needed: the simulator evaluates $realtime in a product as whole ns
  function automatic longint now_ps();
    real t;
    t = $realtime;
    return longint'(t * 1000.0);
  endfunction

  // clocks: rising edges of core, bc and bc2x meet every 49.9 ns from 0
  initial begin
    core_clk = 0;
    #(9.98);
    forever begin
      core_clk = 1;
      #(4.99);
      core_clk = 0;
      #(4.99);
    end
  end

  initial begin
    bc_clk = 0;
    #(24.95);
    forever begin
      bc_clk = 1;
      #(12.475);
      bc_clk = 0;
      #(12.475);
    end
  end

  initial begin
    bc2x_clk = 0;
    #(12.475);
    forever begin
      bc2x_clk = 1;
      #(6.237);
      bc2x_clk = 0;
      #(6.238);
    end
  end

  initial begin
    hclk = 0;
    if ($value$plusargs("seed=%d", seed)) ;
    hclk_phase_ns = 1.0 + real'((seed * 7919 + 3217) % 18000) / 1000.0;
    #(hclk_phase_ns);
    forever begin
      hclk = 1;
      #(10.0);
      hclk = 0;
      #(10.0);
    end
  end

  // scan_clk runs only in the scan-mode phase, from its low level
  bit scan_run = 0;

  initial begin
    scan_clk = 0;
    wait (scan_run);
    forever begin
      #(25.0);
      scan_clk = 1;
      #(25.0);
      scan_clk = 0;
    end
  end

  // stimulus
  int  base_level [TOWERS];
  int  noise_amp = 3;
  int  pulse_permille = 40;
  int  amp_min = 50;
  int  amp_max = 2500;
  bit  lane_pulses = 0;
  bit  traffic_on = 1;
  int  tail [TOWERS][5];
  int  shape [5] = '{20, 100, 70, 35, 12};
  int  bcr_period = 64;
  int  bcr_phase = 0;
  bit  bcr_enable = 1;
  int  bcr_list [$];
  longint bcr_caps [$];
  longint rst_release_ps = 0;
  int  crossing_now = 0;
  bit  model_on = 1;

  function automatic bit bcr_allowed(int n);
    if (!rst_n) return 0;
    if (longint'(n) * BC_PS < rst_release_ps + 4 * BC_PS) return 0;
    return bcr_enable;
  endfunction

  // A digest of the stimulus: every crossing driven, every AHB transfer
  // started and every reset edge, with its time. Runs of one seed give the
  // same digest on the RTL and on each netlist when the stimulus is the same.
  longint unsigned stimulus_digest = 64'hCBF2_9CE4_8422_2325;
  int digest_crossings = 0;
  int digest_transfers = 0;
  int digest_resets = 0;

  function automatic void digest_add(longint unsigned w);
    stimulus_digest = (stimulus_digest ^ w) * 64'h0000_0100_0000_01B3;
  endfunction

  always @(rst_n or hresetn) begin
    digest_add(64'(now_ps()));
    digest_add({62'd0, rst_n, hresetn});
    digest_resets++;
  end

  function automatic void drive_crossing(int n);
    bit [11:0] smp [TOWERS];
    bit b = 0;
    if (traffic_on) begin
      for (int t = 0; t < TOWERS; t++) begin
        if ((!lane_pulses || t % 4 == 0) && int'($urandom_range(999)) < pulse_permille) begin
          int a = int'($urandom_range(amp_max - amp_min)) + amp_min;
          int span = lane_pulses ? 3 : 0;
          for (int u = t; u <= t + span; u++)
            for (int k = 0; k < 5; k++) tail[u][k] += a * shape[k] / 100;
        end
      end
    end
    for (int t = 0; t < TOWERS; t++) begin
      int x = base_level[t];
      if (traffic_on) begin
        if (noise_amp > 0) x += int'($urandom_range(2 * noise_amp)) - noise_amp;
        x += tail[t][0];
        for (int k = 0; k < 4; k++) tail[t][k] = tail[t][k+1];
        tail[t][4] = 0;
      end
      if (x < 0) x = 0;
      if (x > 4095) x = 4095;
      smp[t] = 12'(x);
    end
    if (bcr_list.size() > 0 && bcr_list[0] <= n) begin
      if (bcr_list[0] == n && bcr_allowed(n)) b = 1;
      void'(bcr_list.pop_front());
    end else if (bcr_period > 0 && n % bcr_period == bcr_phase && bcr_allowed(n)) begin
      b = 1;
    end
    for (int t = 0; t < TOWERS; t++) dig_sample[12*t +: 12] = smp[t];
    dig_bcr = b;
    digest_add(64'(n));
    for (int t = 0; t < TOWERS; t++) digest_add({52'd0, smp[t]});
    digest_add({63'd0, b});
    digest_crossings++;
    if (b) bcr_caps.push_back(longint'(n) * BC_PS);
    if (bcr_caps.size() > 64) void'(bcr_caps.pop_front());
    m.record(n, smp, b);
  endfunction

  initial begin
    for (int t = 0; t < TOWERS; t++) begin
      base_level[t] = 300 + 13 * t;
      for (int k = 0; k < 5; k++) tail[t][k] = 0;
    end
    forever begin
      @(posedge bc_clk);
      crossing_now = int'((now_ps() + BC_PS / 2) / BC_PS);
      if (model_on) m.tick(crossing_now);
      #1;
      drive_crossing(crossing_now + 1);
    end
  end

  // bus state
  bit        ahb_check = 0;
  bit        in_data = 0;
  bit        bench_rate = 0;
  longint    last_start_ps = 0;
  bit        xfer_started = 0;
  bit        drive_in_hreset = 0;

  // the next address phase, driven in this transfer's last data cycle
  bit        chain_armed = 0;
  bit        chained = 0;
  bit [15:0] chain_addr;
  bit        chain_write;
  bit [2:0]  chain_size;
  ahb_op     abandoned [$];
  int        transfers = 0;
  int        ahb_waits_max = 0;

  // output monitor, sampling each word in the middle of its bc2x period
  bit     mon_on = 0;
  bit     running_seen = 0;
  bit     out_mode = 0;
  int     sw_state = 0;
  bit     sw_new = 0;
  longint sw_t_end = FAR;
  bit     sw_reported = 0;
  bit     run_timeout_reported = 0;
  bit     h0_valid = 0;
  bit     h0_first = 0;
  bit [111:0] h0_word = '0;
  longint count_from = FAR;
  longint count_to = FAR;
  int     count_crossings = 0;
  int     count_frames = 0;
  int     latency_seen [$];
  int     switches_done = 0;
  int     markers_seen = 0;

  function automatic void store_obs(int n, bit v, bit [111:0] w, bit excused);
    m.obs_valid[n]     = v;
    m.obs_checkable[n] = !excused;
    m.obs_excused[n]   = excused;
    m.obs_mode[n]      = out_mode;
    m.obs_word0[n]     = w;
  endfunction

  function automatic void latency_sample(longint t_out);
    longint cap = -1;
    int hits = 0;
    markers_seen++;
    if (m.verbose > 0) $display("note: bunch-0 marker in the word at %0d ps", t_out);
    foreach (bcr_caps[i])
      if (bcr_caps[i] <= t_out && bcr_caps[i] > t_out - 20 * BC_PS) begin
        hits++;
        cap = bcr_caps[i];
      end
    if (hits != 1) return;
    if ((t_out - cap) % BC_PS != 0)
      m.fail($sformatf("frame with the bunch-0 marker at %0d ps, off the bc_clk edges", t_out));
    latency_seen.push_back(int'((t_out - cap) / BC_PS));
    if ((t_out - cap) / BC_PS != LATENCY)
      m.fail($sformatf("latency %0d crossings for the dig_bcr sample captured at %0d ps",
                       (t_out - cap) / BC_PS, cap));
  endfunction

  always @(negedge bc2x_clk) begin : monitor
    automatic longint t = now_ps();
    automatic longint j = (t - 6237) / BC2X_PS;
    automatic longint t_edge = j * BC2X_PS;
    automatic int     bc_edge = int'(j / 2);
    automatic int     n = bc_edge - LATENCY;
    automatic bit     h = j[0];
    automatic bit     v = ser_valid;
    automatic bit     f = ser_first;
    automatic bit [111:0] w = ser_word;
    automatic epoch   e = m.current();
    automatic bit     transient;
    automatic bit     in_rst;
    if (mon_on && e != null) begin
      // words launched just before rst_n fell are sampled after it: not judged
      transient = t_edge >= e.assert_ps - 2 * BC2X_PS && t_edge < e.assert_ps + 3 * BC_PS;
      in_rst = e.release_ps == FAR || t_edge <= e.release_ps;
      if (!h) begin
        if (t_edge >= count_from && t_edge < count_to) begin
          count_crossings++;
          if (v && f) count_frames++;
        end
        h0_valid = v;
        h0_first = f;
        h0_word  = w;
        if (transient) begin
          h0_valid = 0;
          store_obs(n, v, w, 1);
        end else if (in_rst) begin
          if (v) m.fail($sformatf("ser_valid high at %0d ps, rst_n low from %0d ps", t_edge, e.assert_ps));
        end else if (!running_seen) begin
          if (v) begin
            if (!f) m.fail("first valid word after reset without ser_first");
            running_seen = 1;
            m.valid_seen(n);
            store_obs(n, v, w, 0);
            if (out_mode && w[78]) latency_sample(t_edge);
          end else if (!run_timeout_reported && e.first_bcr >= 0 &&
                     t_edge > longint'(((e.c_hi + 5 > e.first_bcr) ? e.c_hi + 5 : e.first_bcr) +
                                       LATENCY + 3) * BC_PS) begin
            run_timeout_reported = 1;
            m.fail("running state not reached after rst_n and dig_bcr");
          end
        end else if (sw_state == 1) begin
          if (!v) begin
            sw_state = 2;
            if (sw_t_end < FAR && t_edge > sw_t_end + 2 * BC_PS)
              m.fail($sformatf("ser_valid fell %0d ps after the rate write", t_edge - sw_t_end));
            store_obs(n, 0, w, 1);
          end else begin
            if (sw_t_end < FAR && t_edge > sw_t_end + 2 * BC_PS && !sw_reported) begin
              sw_reported = 1;
              m.fail("ser_valid still high two crossings after the rate write");
            end
            if (!f) m.fail("valid first word without ser_first");
            store_obs(n, v, w, 0);
          end
        end else if (sw_state == 2) begin
          if (!v) begin
            store_obs(n, 0, w, 1);
            if (sw_t_end < FAR && t_edge > sw_t_end + 4 * BC_PS && !sw_reported) begin
              sw_reported = 1;
              m.fail("ser_valid not back four crossings after the rate write");
            end
          end else begin
            if (!f) m.fail("first word after the rate change without ser_first");
            if (sw_t_end < FAR && t_edge > sw_t_end + 4 * BC_PS)
              m.fail($sformatf("ser_valid returned %0d ps after the rate write", t_edge - sw_t_end));
            out_mode = sw_new;
            sw_state = 0;
            switches_done++;
            store_obs(n, v, w, 0);
            if (out_mode && w[78]) latency_sample(t_edge);
          end
        end else begin
          if (v && !f) m.fail("valid first word without ser_first");
          store_obs(n, v, w, 0);
          if (v && out_mode && w[78]) latency_sample(t_edge);
        end
      end else if (!transient && !in_rst && running_seen) begin
        if (sw_state == 2) begin
          if (v) m.fail("ser_valid high at a middle edge during the rate change");
        end else if (out_mode) begin
          if (v != h0_valid || f != h0_first || w != h0_word)
            m.fail("output changed between bc_clk edges at 5.12 Gb/s");
        end else if (h0_valid) begin
          if (!v) m.fail($sformatf("crossing %0d: word 1 without ser_valid", n));
          if (f) m.fail($sformatf("crossing %0d: ser_first on word 1", n));
          if (m.obs_valid.exists(n) && m.obs_checkable[n]) m.obs_word1[n] = w;
          if (w[110]) latency_sample(t_edge - BC2X_PS);
        end else if (v && sw_state == 0) begin
          m.fail($sformatf("crossing %0d: ser_valid on word 1 of an invalid crossing", n));
        end
      end
    end
  end

  // outputs change only at fmt_clk edges, which lie on the bc2x_clk grid
  bit grid_on = 0;
  always @(ser_word or ser_valid or ser_first) begin
    automatic longint t = now_ps();
    if (grid_on) begin
      if (t % BC2X_PS != 0)
        m.fail($sformatf("ser_* changed at %0d ps, off the fmt_clk edges", t));
      else if (out_mode && sw_state == 0 && t % BC_PS != 0)
        m.fail($sformatf("ser_* changed at %0d ps, between bc_clk edges at 5.12 Gb/s", t));
    end
  end

  // resets
  function automatic void rst_low();
    rst_n = 0;
    m.rst_assert(now_ps());
    running_seen = 0;
    run_timeout_reported = 0;
    sw_state = 0;
    out_mode = 0;
    bench_rate = 0;
  endfunction

  function automatic void rst_high();
    rst_n = 1;
    rst_release_ps = now_ps();
    m.rst_release(rst_release_ps);
  endfunction

  task automatic pulse_rst(real len_ns);
    rst_low();
    #(len_ns);
    rst_high();
    if (m.verbose > 0) $display("note: rst_n low from %0d to %0d ps", m.current().assert_ps, rst_release_ps);
  endtask

  // a release within 0.5 ns of an hclk edge would leave open which edge the
  // synchronizer takes it at, so it is moved clear of the edge
  function automatic bit near_hclk_edge();
    longint d = (now_ps() - longint'(hclk_phase_ns * 1000.0)) % HCLK_PS;
    return d < 500 || d > HCLK_PS - 500;
  endfunction

  task automatic pulse_hreset(real len_ns);
    hresetn = 0;
    ahb_check = 0;
    m.hreset_assert_ps = now_ps();
    #(len_ns);
    while (near_hclk_edge()) #(0.4);
    hresetn = 1;
    m.hreset_release_ps = now_ps();
    if (m.verbose > 0)
      $display("note: hresetn low from %0d to %0d ps", m.hreset_assert_ps, m.hreset_release_ps);
    fork
      begin
        @(posedge hclk);
        if (hresetn) ahb_check = 1;
      end
    join_none
  endtask

  // AHB master, one transfer at a time

  // outputs in every hclk cycle; the scan-mode phase checks its own
  bit        scan_phase = 0;
  int        hreset_edges = 0;

  always @(posedge hclk) hreset_edges = hresetn ? 0 : hreset_edges + 1;

  always @(negedge hclk) begin
    if (!scan_phase) begin
      if ((ahb_check && hresetn && !in_data) || (!hresetn && hreset_edges >= 2)) begin
        if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)
          m.fail($sformatf("AHB %s: readyout %b resp %b", hresetn ? "idle" : "in hresetn",
                           ahb_readyout, ahb_resp));
      end
    end
  end

  // Read data moves only in the data phase of a read that reaches the core,
  // and holds from the moment hresetn falls (Kingaroy-TPP interface, AHB
  // transfers). Every change of ahb_rdata is recorded with its time and
  // judged once the transfer around it has ended, against the data-phase
  // windows that the master records with their times: a change at time t is
  // legal only inside (start, end) of an eligible read, and not after an
  // hresetn fall inside that window (a fall at the instant of an hclk edge
  // leaves the order to the hardware, so a change at that edge may stand).
  // No flag that the master sets or clears at an edge is read at that edge,
  // so the verdict does not depend on the order in which processes run.
  typedef struct {
    longint t_start;
    longint t_end;
    bit     local_error;
  } rdata_window_t;

  typedef struct {
    longint    t;
    bit [31:0] from;
    bit [31:0] to;
  } rdata_change_t;

  rdata_window_t rdata_windows [$];
  rdata_change_t rdata_changes [$];
  longint        hreset_falls [$];
  bit            rdata_seen = 0;
  logic [31:0]   rdata_last;
  int            rdata_changes_judged = 0;

  always @(negedge hresetn) hreset_falls.push_back(now_ps());

  always @(ahb_rdata) begin
    if (rdata_seen && !scan_phase && ahb_rdata !== rdata_last) begin
      rdata_changes.push_back('{now_ps(), rdata_last, ahb_rdata});
      rdata_last = ahb_rdata;
    end
  end

  function automatic bit at_hclk_edge(longint t);
    return (t - longint'(hclk_phase_ns * 1000.0)) % HCLK_PS == 0;
  endfunction

  // a change can be judged once no window that opened before it is open
  function automatic bit rdata_change_settled(longint t);
    foreach (rdata_windows[i])
      if (rdata_windows[i].t_start < t && rdata_windows[i].t_end == FAR) return 0;
    return 1;
  endfunction

  function automatic void judge_rdata_change(rdata_change_t c);
    rdata_changes_judged++;
    foreach (rdata_windows[i]) begin
      if (rdata_windows[i].t_start < c.t && c.t < rdata_windows[i].t_end && !rdata_windows[i].local_error) begin
        longint cut = FAR;
        foreach (hreset_falls[j])
          if (hreset_falls[j] >= rdata_windows[i].t_start && hreset_falls[j] < cut) cut = hreset_falls[j];
        // a fall at the instant of an hclk edge leaves open whether the
        // slave loaded its read data at that edge
        if (c.t < cut || (c.t == cut && at_hclk_edge(c.t))) return;
        m.fail($sformatf("ahb_rdata changed from 0x%08h to 0x%08h at %0d ps, after hresetn fell at %0d ps in the data phase of the read started at %0d ps, so it must hold 0x%08h",
                         c.from, c.to, c.t, cut, rdata_windows[i].t_start, c.from));
        return;
      end
    end
    m.fail($sformatf("ahb_rdata changed from 0x%08h to 0x%08h at %0d ps, outside the data phase of a read that reached the core",
                     c.from, c.to, c.t));
  endfunction

  function automatic void judge_rdata(bit all);
    while (rdata_changes.size() > 0 && (all || rdata_change_settled(rdata_changes[0].t)))
      judge_rdata_change(rdata_changes.pop_front());
    while (rdata_windows.size() > 8 && rdata_windows[0].t_end != FAR &&
           (rdata_changes.size() == 0 || rdata_windows[0].t_end < rdata_changes[0].t))
      void'(rdata_windows.pop_front());
  endfunction

  always @(negedge hclk) begin
    if (!scan_phase) begin
      if (!rdata_seen) rdata_last = ahb_rdata;
      rdata_seen = 1;
      judge_rdata(0);
    end
  end

  task automatic ahb_transfer(input bit [15:0] addr, input bit write, input bit [31:0] wdata,
                              input bit [2:0] size, output bit [31:0] rdata,
                              output ahb_status_t status);
    ahb_op op = new;
    bit rdy, rsp, err_first;
    bit [31:0] rd;
    int waits;
    bit rate_write;
    bit read_window;
    op.addr  = addr;
    op.write = write;
    op.size  = size;
    op.wdata = wdata;
    status = AHB_ABANDONED;
    rdata  = '0;
    if (chained) begin
      // the address phase was taken at this edge, at the end of the last transfer
      chained = 0;
      if (ahb_addr != addr || ahb_write != write || ahb_size != size)
        m.fail("bench: chained address phase differs from its transfer");
    end else begin
      @(posedge hclk);
      #1;
      if (!hresetn && !drive_in_hreset) return;
      ahb_sel   = 1;
      ahb_trans = 2'b10;
      ahb_addr  = addr;
      ahb_write = write;
      ahb_size  = size;
      do begin
        @(negedge hclk);
        rdy = ahb_readyout;
        @(posedge hclk);
      end while (!rdy && (hresetn || drive_in_hreset));
      if (!hresetn && !drive_in_hreset) begin
        ahb_sel = 0;
        ahb_trans = 0;
        return;
      end
    end
    op.t_start = now_ps();
    last_start_ps = op.t_start;
    xfer_started = 1;
    in_data = 1;
    transfers++;
    digest_add(64'(op.t_start));
    digest_add({12'd0, addr, write, size, wdata});
    digest_transfers++;
    m.ahb_begin(op);
    // the data phase of a read that can cross into the core
    read_window = !write && !op.ignored && size == 3'd2 && addr[1:0] == 2'b00 &&
                  m.core_reset_state(op.t_start, op.t_start) != 1;
    if (read_window) rdata_windows.push_back('{op.t_start, FAR, 1'b0});
    rate_write = write && addr == 16'h0004 && size == 3'd2 && wdata[0] != bench_rate && !op.ignored;
    if (rate_write) begin
      if (running_seen) begin
        sw_state = 1;
        sw_new = wdata[0];
        sw_t_end = FAR;
        sw_reported = 0;
      end
    end
    #1;
    ahb_sel   = 0;
    ahb_trans = 2'b00;
    ahb_wdata = wdata;
    waits = 0;
    err_first = 0;
    forever begin
      @(negedge hclk);
      if (!hresetn && !drive_in_hreset) break;
      rdy = ahb_readyout;
      rsp = ahb_resp;
      rd  = ahb_rdata;
      if (rdy && chain_armed) begin
        chain_armed = 0;
        chained     = 1;
        ahb_sel     = 1;
        ahb_trans   = 2'b10;
        ahb_addr    = chain_addr;
        ahb_write   = chain_write;
        ahb_size    = chain_size;
      end
      if (err_first && !(rdy && rsp)) m.fail("AHB ERROR response not followed by its second cycle");
      if (!err_first && rdy && rsp) m.fail("AHB ERROR response without its first cycle");
      if (rsp && !rdy) err_first = 1;
      // an ERROR without wait states is the slave's own
      if (rsp && !rdy && waits == 0 && read_window) rdata_windows[rdata_windows.size()-1].local_error = 1;
      @(posedge hclk);
      if (!hresetn && !drive_in_hreset) break;
      if (rdy) break;
      waits++;
      if (waits > 400) begin
        m.fail($sformatf("AHB transfer to 0x%04h never completed", addr));
        break;
      end
    end
    in_data = 0;
    op.t_end = now_ps();
    if (read_window) rdata_windows[rdata_windows.size()-1].t_end = op.t_end;
    if (waits > ahb_waits_max) ahb_waits_max = waits;
    op.waits = waits;
    chain_armed = 0;
    if (!hresetn && !drive_in_hreset && chained) begin
      chained   = 0;
      ahb_sel   = 0;
      ahb_trans = 0;
    end
    if (!hresetn && !drive_in_hreset) begin
      op.status = AHB_ABANDONED;
      abandoned.push_back(op);
    end else begin
      op.status = rsp ? AHB_ERROR : AHB_OKAY;
    end
    op.rdata = rd;
    rdata  = rd;
    status = op.status;
    if (m.verbose > 1)
      $display("note: AHB %s 0x%04h -> %s 0x%08h (%0d..%0d ps)", write ? "write" : "read", addr,
               op.status.name(), write ? wdata : rd, op.t_start, op.t_end);
    m.ahb_finish(op);
    if (rate_write) begin
      if (status == AHB_OKAY) begin
        bench_rate = wdata[0];
        if (sw_state == 1 || sw_state == 2) sw_t_end = op.t_end;
        else out_mode = wdata[0];
      end else if (sw_state == 1) begin
        sw_state = 0;
      end
    end
  endtask

  task automatic ahb_idle_transfer(bit [1:0] trans, bit sel);
    @(posedge hclk);
    #1;
    ahb_sel   = sel;
    ahb_trans = trans;
    ahb_addr  = 16'($urandom);
    ahb_write = 1'($urandom);
    digest_add(64'(now_ps()));
    digest_add({44'd0, sel, trans, ahb_addr, ahb_write});
    digest_transfers++;
    @(posedge hclk);
    #1;
    ahb_sel   = 0;
    ahb_trans = 0;
  endtask

  // two transfers back to back, the second address phase in the first data phase
  task automatic ahb_pair(bit [15:0] addr0, bit write0, bit [31:0] data0,
                          bit [15:0] addr1, bit write1, bit [31:0] data1);
    bit [31:0] rd;
    ahb_status_t st;
    chain_armed = 1;
    chain_addr  = addr1;
    chain_write = write1;
    chain_size  = 3'd2;
    ahb_transfer(addr0, write0, data0, 3'd2, rd, st);
    chain_armed = 0;
    ahb_transfer(addr1, write1, data1, 3'd2, rd, st);
  endtask

  task automatic write_word(bit [15:0] addr, bit [31:0] data);
    bit [31:0] rd;
    ahb_status_t st;
    ahb_transfer(addr, 1, data, 3'd2, rd, st);
  endtask

  task automatic read_word(bit [15:0] addr, output bit [31:0] data);
    ahb_status_t st;
    ahb_transfer(addr, 0, 0, 3'd2, data, st);
  endtask

  task automatic read_only(bit [15:0] addr);
    bit [31:0] rd;
    read_word(addr, rd);
  endtask

  task automatic idle_hclk(int k);
    repeat (k) @(posedge hclk);
  endtask

  task automatic wait_crossings(int k);
    repeat (k) @(posedge bc_clk);
  endtask

  task automatic wait_running(int limit = 400);
    int waited = 0;
    while (!running_seen && waited < limit) begin
      @(posedge bc_clk);
      waited++;
    end
    if (!running_seen) m.fail("running state not reached");
  endtask

  // configuration writes
  int coef_set [5] = '{2, 12, 16, 6, -4};

  function automatic int coef_sum();
    return coef_set[0] + coef_set[1] + coef_set[2] + coef_set[3] + coef_set[4];
  endfunction

  task automatic set_control(bit rate, bit upd, bit [1:0] band, bit [3:0] shift);
    write_word(16'h0004, {24'd0, shift, band, upd, rate});
  endtask

  task automatic set_coefs();
    for (int k = 0; k < 5; k++) write_word(16'h0010 + 16'(4 * k), 32'(coef_set[k]) & 32'h3f);
  endtask

  task automatic set_gains(int lo, int hi);
    for (int t = 0; t < TOWERS; t++) write_word(16'h0040 + 16'(4 * t), 32'($urandom_range(hi - lo) + lo));
  endtask

  function automatic int pedestal_for(int t, int p);
    return (coef_sum() * base_level[t]) / 8 + ((7 * t + 3 * p) % 9) - 4;
  endfunction

  task automatic load_pedestals(int band, int p_lo, int p_hi);
    for (int p = p_lo; p <= p_hi; p++)
      for (int lane = 0; lane < LANES; lane++)
        for (int pair = 0; pair < 2; pair++) begin
          int t = 4 * lane + 2 * pair;
          write_word(ped_addr(lane, table_word(band, p, pair)),
                     {16'(pedestal_for(t + 1, p)), 16'(pedestal_for(t, p))});
        end
  endtask

  task automatic load_averages(int band, int p_lo, int p_hi);
    for (int p = p_lo; p <= p_hi; p++)
      for (int lane = 0; lane < LANES; lane++)
        for (int pair = 0; pair < 2; pair++) begin
          int t = 4 * lane + 2 * pair;
          write_word(avg_addr(lane, table_word(band, p, pair)),
                     {16'(pedestal_for(t + 1, p) + 5), 16'(pedestal_for(t, p) - 5)});
        end
  endtask

  task automatic read_averages(int band, int p_lo, int p_hi);
    for (int p = p_lo; p <= p_hi; p++)
      for (int lane = 0; lane < LANES; lane++)
        for (int pair = 0; pair < 2; pair++)
          read_only(avg_addr(lane, table_word(band, p, pair)));
  endtask

  task automatic load_mask(int words, bit [7:0] pattern);
    for (int w = 0; w < words; w++) write_word(16'h1000 + 16'(4 * w), {24'd0, pattern});
  endtask

  // every abandoned write is read back so that the model knows the outcome
  task automatic settle_abandoned();
    while (abandoned.size() > 0) begin
      ahb_op op = abandoned.pop_front();
      if (op.write && op.size == 3'd2 && op.addr[1:0] == 0) read_only(op.addr);
    end
  endtask

  task automatic bring_up();
    bcr_enable = 0;
    pulse_rst(400.0);
    wait_crossings(2);
  endtask

  task automatic random_access(bit allow_config, bit allow_tables);
    int kind = int'($urandom_range(19));
    bit [15:0] a;
    bit [31:0] rd;
    ahb_status_t st;
    case (kind)
      0: ahb_transfer(16'h0000, 0, 0, 3'd2, rd, st);
      1: ahb_transfer(16'h0024, 0, 0, 3'd2, rd, st);
      2: ahb_transfer(16'h0004 * 16'($urandom_range(9)), 0, 0, 3'd2, rd, st);
      3: ahb_transfer(16'h0040 + 16'(4 * $urandom_range(23)), 0, 0, 3'd2, rd, st);
      4: ahb_transfer(16'h1000 + 16'(4 * $urandom_range(1023)), 0, 0, 3'd2, rd, st);
      5: ahb_transfer(avg_addr($urandom_range(5), $urandom_range(511)), 0, 0, 3'd2, rd, st);
      6: ahb_transfer(ped_addr($urandom_range(5), $urandom_range(511)), 0, 0, 3'd2, rd, st);
      7: begin
        // outside the map, misaligned, wrong size, read-only
        case ($urandom_range(6))
          0: a = 16'h0028 + 16'(4 * $urandom_range(5));
          1: a = 16'h00A0 + 16'(4 * $urandom_range(900));
          2: a = 16'h2000 + 16'(4 * $urandom_range(2047));
          3: a = 16'h7000 + 16'(4 * $urandom_range(1023));
          4: a = 16'hB000 + 16'(4 * $urandom_range(5119));
          5: a = 16'h0000;
          default: a = 16'h0024;
        endcase
        ahb_transfer(a, 1'($urandom), $urandom, 3'd2, rd, st);
      end
      8: ahb_transfer(16'h0004 + 16'($urandom_range(2) + 1), 0, 0, 3'd2, rd, st);
      9: ahb_transfer(16'h0004, 1'($urandom), $urandom, 3'($urandom_range(1)), rd, st);
      10: ahb_idle_transfer(2'($urandom_range(1)), 1);
      11: ahb_idle_transfer(2'b10, 0);
      12: if (allow_config) write_word(16'h0040 + 16'(4 * $urandom_range(23)), $urandom);
      13: if (allow_config) write_word(16'h000C, $urandom & 32'h3f);
      14: if (allow_tables) write_word(ped_addr($urandom_range(5), 384 + $urandom_range(127)), $urandom);
      15: if (allow_tables) write_word(16'h1000 + 16'(4 * (512 + $urandom_range(511))), $urandom);
      16: if (allow_tables) write_word(avg_addr($urandom_range(5), 384 + $urandom_range(127)), $urandom);
      17: ahb_transfer(16'h0008, 0, 0, 3'd2, rd, st);
      18: begin
        bit [15:0] g = 16'h0040 + 16'(4 * $urandom_range(23));
        case ($urandom_range(2))
          0: if (allow_config) ahb_pair(g, 1, $urandom, g, 0, 0);
             else ahb_pair(g, 0, 0, 16'h0000, 0, 0);
          1: ahb_pair(16'h0028 + 16'(4 * $urandom_range(5)), 0, 0, 16'h0000, 0, 0);
          default: ahb_pair(16'h0000, 0, 0, 16'h0024, 0, 0);
        endcase
      end
      default: idle_hclk(int'($urandom_range(7)));
    endcase
  endtask

  // runs
  task automatic traffic_setup(int band, bit with_averages);
    bring_up();
    set_coefs();
    set_gains(40, 200);
    write_word(16'h000C, 6);
    set_control(0, 0, 2'(band), 4'd3);
    load_mask(8, 8'b0011_1110);
    load_pedestals(band, 0, 7);
    if (with_averages) load_averages(band, 0, 7);
  endtask

  task automatic test_workload();
    int n = (crossings_arg > 0) ? crossings_arg : 1600;
    traffic_setup(1, 1);
    set_control(0, 1, 2'd1, 4'd3);
    bcr_enable = 1;
    wait_running();
    wait_crossings(20);
    count_from = longint'(crossing_now + 2) * BC_PS;
    count_to = count_from + longint'(n) * BC_PS;
    while (now_ps() < count_to) begin
      random_access(0, 0);
      idle_hclk(int'($urandom_range(40)));
    end
    set_control(0, 0, 2'd1, 4'd3);
    read_averages(1, 0, 7);
    $display("FIGURE lane_towers_per_crossing %0.3f",
             count_crossings > 0 ? 4.0 * real'(count_frames) / real'(count_crossings) : 0.0);
    if (count_crossings < n - 2 || count_frames != count_crossings)
      m.fail($sformatf("%0d frames in %0d crossings", count_frames, count_crossings));
  endtask

  task automatic test_traffic();
    int n = (crossings_arg > 0) ? crossings_arg : 600;
    traffic_setup(2, 0);
    set_control(rate_arg[0], 0, 2'd2, 4'd3);
    wait_crossings(6);
    bcr_enable = 1;
    wait_running();
    repeat (n / 40) begin
      random_access(0, 0);
      wait_crossings(int'($urandom_range(40)) + 10);
    end
  endtask

  task automatic test_rate_switch();
    traffic_setup(0, 0);
    bcr_enable = 1;
    wait_running();
    for (int i = 0; i < 6; i++) begin
      int switches_before = switches_done;
      wait_crossings(int'($urandom_range(30)) + 12);
      idle_hclk(int'($urandom_range(3)));
      set_control(!bench_rate, 0, 2'd0, 4'd3);
      wait_crossings(8);
      if (switches_done != switches_before + 1) m.fail("rate change did not complete");
      wait_crossings(int'($urandom_range(20)) + 14);
    end
  endtask

  // a transfer with rst_n or hresetn asserted k core cycles into it
  task automatic reset_during(bit hreset, bit write, int k, output bit done_before);
    bit [15:0] a = ped_addr(k % LANES, table_word(3, 40 + k % 20, k % 2));
    bit [31:0] rd;
    ahb_status_t st;
    xfer_started = 0;
    done_before = 0;
    if (m.verbose > 0) $display("note: %s %s, reset after %0d core cycles", hreset ? "hresetn" : "rst_n",
                                write ? "write" : "read", k);
    fork
      ahb_transfer(a, write, $urandom, 3'd2, rd, st);
      begin
        wait (xfer_started);
        #(9.98 * k + 0.5);
        if (!in_data) done_before = 1;
        if (hreset) pulse_hreset(100.0);
        else pulse_rst(200.0);
      end
    join
    if (hreset) begin
      // the first transfer after the slave leaves reset is carried out
      idle_hclk(1);
      if (write) write_word(16'h000C, 6 + k % 2);
      else read_only(16'h0000);
      if (last_start_ps <= m.hreset_release_ps + 2 * HCLK_PS || last_start_ps > m.hreset_release_ps + 3 * HCLK_PS)
        m.fail("bench: transfer after hresetn not at the third hclk edge");
      if (write) read_only(16'h000C);
    end else begin
      idle_hclk(6);
    end
    settle_abandoned();
    read_only(a);
  endtask

  // rst_n asserted up to two hclk cycles before a transfer starts
  task automatic reset_before(int k);
    bit [31:0] rd;
    ahb_status_t st;
    @(posedge hclk);
    fork
      ahb_transfer(16'h000C, 0, 0, 3'd2, rd, st);
      begin
        #(39.5 - 4.3 * real'(k));
        pulse_rst(200.0);
      end
    join
    if (st != AHB_ERROR) m.fail($sformatf("transfer starting %0d ps after rst_n fell was not refused",
                                          last_start_ps - m.current().assert_ps));
    idle_hclk(6);
  endtask

  task automatic first_cycle_after_rst();
    bit [31:0] rd;
    ahb_status_t st;
    rst_low();
    #(50.0);
    // a transfer that starts while rst_n is low
    ahb_transfer(16'h0004, 0, 0, 3'd2, rd, st);
    #(200.0);
    @(posedge hclk);
    fork
      ahb_transfer(16'h0004, 0, 0, 3'd2, rd, st);
      begin
        #(25.0);
        rst_high();
      end
    join
    if (st != AHB_ERROR) m.fail("transfer in the first hclk cycle after rst_n was not refused");
    idle_hclk(6);
    read_only(16'h0004);
  endtask

  // a transfer that starts at the k-th hclk edge after hresetn rises, or
  // while it is low for k = 0
  task automatic transfer_after_hreset(int k, bit [15:0] addr, bit write, bit [31:0] wdata);
    bit [31:0] rd;
    ahb_status_t st;
    hresetn = 0;
    ahb_check = 0;
    m.hreset_assert_ps = now_ps();
    #(100.0);
    @(posedge hclk);
    drive_in_hreset = 1;
    fork
      begin
        #(20.0 * (4 - k) + 5.0);
        hresetn = 1;
        m.hreset_release_ps = now_ps();
      end
      begin
        idle_hclk(2);
        ahb_transfer(addr, write, wdata, 3'd2, rd, st);
      end
    join
    drive_in_hreset = 0;
    ahb_check = 1;
    if (k > 0 && (last_start_ps <= m.hreset_release_ps + (k - 1) * HCLK_PS ||
                  last_start_ps > m.hreset_release_ps + k * HCLK_PS))
      m.fail($sformatf("bench: transfer not at hclk edge %0d after hresetn", k));
  endtask

  // transfers before the slave leaves reset change nothing
  task automatic hreset_window();
    bit [15:0] ped_word = ped_addr(2, table_word(3, 7, 1));
    bit [15:0] mask_word = 16'h1000 + 16'(4 * 700);
    write_word(ped_word, 32'h0123_4567);
    write_word(mask_word, 32'h5A);
    idle_hclk(2);
    transfer_after_hreset(0, 16'h000C, 1, 32'h3FF);
    transfer_after_hreset(1, ped_word, 1, 32'h89AB_CDEF);
    transfer_after_hreset(2, mask_word, 1, 32'hA5);
    transfer_after_hreset(2, 16'h0004, 0, 0);
    transfer_after_hreset(3, 16'h000C, 0, 0);
    read_only(ped_word);
    read_only(mask_word);
  endtask

  // the edges of the register map, and writes of the read-only registers
  task automatic map_edges();
    bit [15:0] reads [7] = '{16'h0024, 16'h0028, 16'h003C, 16'h009C, 16'h00A0, 16'h00FC, 16'h0100};
    bit [31:0] rd;
    ahb_status_t st;
    foreach (reads[i]) ahb_transfer(reads[i], 0, 0, 3'd2, rd, st);
    ahb_transfer(16'h0000, 1, 32'hFFFF_FFFF, 3'd2, rd, st);
    ahb_transfer(16'h0024, 1, 32'hFFFF_FFFF, 3'd2, rd, st);
    ahb_transfer(16'h00A0, 1, 32'hFF, 3'd2, rd, st);
    ahb_transfer(16'h00FC, 1, 32'hFF, 3'd2, rd, st);
    read_only(16'h0000);
  endtask

  task automatic test_ahb_resets();
    traffic_setup(0, 0);
    map_edges();
    bcr_enable = 1;
    wait_running();
    for (int kind = 0; kind < 4; kind++) begin
      for (int k = 0; k < 60; k++) begin
        bit done_before;
        reset_during(kind / 2, kind % 2, k, done_before);
        wait_crossings(2);
        if (done_before) break;
      end
    end
    for (int k = 0; k < 10; k++) reset_before(k);
    first_cycle_after_rst();
    hreset_window();
    wait_running();
    wait_crossings(40);
  endtask

  task automatic test_random_resets();
    traffic_setup(0, 0);
    set_control(0, 1, 2'd0, 4'($urandom_range(4)));
    bcr_enable = 1;
    bcr_period = 32 + int'($urandom_range(64));
    wait_running();
    for (int round = 0; round < 3; round++) begin
      int busy = 30 + int'($urandom_range(60));
      for (int i = 0; i < busy; i++) random_access(1, 1);
      fork
        begin
          #(real'($urandom_range(400)) + 0.37 * real'($urandom_range(27)));
          pulse_rst(200.0 + real'($urandom_range(300)));
        end
        begin
          #(real'($urandom_range(400)) + 0.29 * real'($urandom_range(31)));
          pulse_hreset(100.0 + real'($urandom_range(200)));
        end
        begin
          for (int i = 0; i < 12; i++) random_access(1, 1);
        end
      join
      wait (hresetn && rst_n);
      idle_hclk(8);
      settle_abandoned();
      set_coefs();
      set_gains(20, 120);
      write_word(16'h000C, $urandom_range(20));
      set_control(0, 1'($urandom), 2'd0, 4'($urandom_range(6)));
      wait_running();
      wait_crossings(60);
    end
  endtask

  task automatic test_tables();
    int words = (crossings_arg > 0) ? crossings_arg : WORDS;
    bit [31:0] rd;
    bring_up();
    set_coefs();
    set_gains(30, 90);
    write_word(16'h000C, 3);
    load_mask(16, 8'hFF);
    // every averages word known: one visit of each position at shift 0
    write_word(16'h1000 + 16'(4 * 15), 8'h7F);
    bcr_period = 128;
    bcr_enable = 1;
    wait_running();
    for (int band = 0; band < 4; band++) begin
      set_control(0, 1, 2'(band), 4'd0);
      wait_crossings(260);
    end
    // saturated position: one long train
    write_word(16'h1000 + 16'(4 * 15), 8'hFF);
    load_pedestals(0, 63, 63);
    set_control(0, 1, 2'd0, 4'd2);
    wait_crossings(70);
    // accesses at every phase of the slot frame
    for (int i = 0; i < 120; i++) begin
      int lane = int'($urandom_range(5));
      int w = table_word(0, 63, int'($urandom_range(1)));
      idle_hclk(int'($urandom_range(3)));
      case ($urandom_range(5))
        0: read_only(avg_addr(lane, w));
        1: read_only(ped_addr(lane, w));
        2: write_word(avg_addr(lane, w), $urandom);
        3: write_word(ped_addr(lane, w), {16'(pedestal_for(4 * lane + 1, 63) + int'($urandom_range(6)) - 3),
                                          16'(pedestal_for(4 * lane, 63) + int'($urandom_range(6)) - 3)});
        4: read_only(16'h1000 + 16'(4 * $urandom_range(15)));
        default: write_word(16'h1000 + 16'(4 * $urandom_range(7)), 8'hFF);
      endcase
    end
    // refresh pass across the saturated words
    write_word(16'h0008, 1);
    write_word(16'h0008, 1);
    rd = 1;
    while (rd[0]) begin
      int lane = int'($urandom_range(5));
      int w = table_word(0, 63, int'($urandom_range(1)));
      wait_crossings(int'($urandom_range(30)) + 10);
      case ($urandom_range(3))
        0: read_only(avg_addr(lane, w));
        1: read_only(ped_addr(lane, w));
        2: begin
          int v = int'($urandom_range(511));
          if (!m.refresh_near(v, now_ps())) write_word(ped_addr(lane, v), $urandom);
        end
        default: read_only(16'h0024);
      endcase
      read_word(16'h0008, rd);
      if (now_ps() > 200_000_000) break;
    end
    set_control(0, 0, 2'd0, 4'd2);
    for (int w = 0; w < words; w++)
      for (int lane = 0; lane < LANES; lane++) read_only(ped_addr(lane, w));
  endtask

  task automatic test_forwarding();
    bring_up();
    set_coefs();
    set_gains(30, 90);
    load_mask(8, 8'hFF);
    for (int band = 0; band < 3; band++) load_pedestals(band, 63, 63);
    bcr_enable = 1;
    noise_amp = 40;
    pulse_permille = 150;
    wait_running();
    wait_crossings(64);
    for (int round = 0; round < 3; round++) begin
      load_averages(round % 4, 63, 63);
      set_control(0, 1, 2'(round % 4), 4'(round + 1));
      wait_crossings(60 + int'($urandom_range(40)));
      set_control(0, 0, 2'(round % 4), 4'(round + 1));
      read_averages(round % 4, 63, 63);
    end
    // averages of 8,192 and more in every lane, so that bit 13 of each
    // tower's average (bits 13 and 29 of the word) is set in the words that
    // the update forwards at distance 2; read back after the updates
    for (int t = 0; t < TOWERS; t++) base_level[t] = 2100 + 13 * t;
    load_pedestals(3, 63, 63);
    load_averages(3, 63, 63);
    set_control(0, 1, 2'd3, 4'd1);
    wait_crossings(60 + int'($urandom_range(40)));
    set_control(0, 0, 2'd3, 4'd1);
    read_averages(3, 63, 63);
  endtask

  // alternate bunches filled: the position is 0 or 1 whatever the lock, so
  // the words touched are known even while dig_bcr is held back
  task automatic test_reset_update();
    bring_up();
    load_mask(8, 8'hAA);
    noise_amp = 30;
    pulse_permille = 120;
    load_averages(0, 0, 1);
    for (int k = 0; k < 10; k++) begin
      // updates switched on before the running state is reached
      set_coefs();
      set_control(0, 1, 2'd0, 4'(1 + k % 3));
      wait_crossings(4);
      bcr_enable = 1;
      wait_running();
      wait_crossings(20 + int'($urandom_range(10)));
      // rst_n at one phase of the slot frame
      @(posedge core_clk);
      while ((now_ps() % FRAME_PS) != 0) @(posedge core_clk);
      #(4.99 * k + 0.3 + 0.1 * real'($urandom_range(40)));
      bcr_enable = 0;
      pulse_rst(200.0);
      idle_hclk(7);
      read_averages(0, 0, 1);
    end
    bcr_enable = 1;
    wait_running();
  endtask

  task automatic test_lock();
    bring_up();
    bcr_enable = 1;
    wait_running();
    for (int k = 0; k < 20; k++) begin
      wait_crossings(8);
      // release at a chosen phase of the slot frame; dig_bcr early or late
      rst_low();
      #(210.0);
      while ((now_ps() % FRAME_PS) != 0) @(posedge core_clk);
      #(4.99 * (k % 10) + 0.2 + 2.0 * real'(k / 10));
      bcr_list.delete();
      bcr_period = 0;
      rst_high();
      if (k % 2) bcr_list.push_back(crossing_now + 18 + k % 5);
      else bcr_list.push_back(crossing_now + 5);
      wait_running();
      read_only(16'h0024);
      wait_crossings(30);
      bcr_period = 40;
      bcr_phase = crossing_now % 40;
    end
  endtask

  task automatic test_bunch();
    int n0;
    bring_up();
    bcr_period = 0;
    bcr_enable = 1;
    n0 = crossing_now;
    bcr_list.push_back(n0 + 21);
    bcr_list.push_back(n0 + 22);
    bcr_list.push_back(n0 + 39);
    bcr_list.push_back(n0 + 41);
    bcr_list.push_back(n0 + 42);
    bcr_list.push_back(n0 + 73);
    bcr_list.push_back(n0 + 212);
    bcr_list.push_back(n0 + 215);
    bcr_list.push_back(n0 + 215 + ORBIT + 50);
    wait_running();
    set_control(1, 0, 2'd0, 4'd0);
    wait_crossings(ORBIT + 260);
    set_control(0, 0, 2'd0, 4'd0);
    wait_crossings(40);
    if (markers_seen < 10) m.fail($sformatf("only %0d bunch-0 markers seen", markers_seen));
  endtask

  task automatic test_saturation();
    bring_up();
    coef_set = '{31, 31, 31, 31, 31};
    set_coefs();
    for (int t = 0; t < TOWERS; t++) write_word(16'h0040 + 16'(4 * t), (t == 0 || t == 17) ? 40 : 255);
    write_word(16'h000C, 0);
    load_mask(8, 8'hFF);
    for (int lane = 0; lane < LANES; lane++)
      for (int pair = 0; pair < 2; pair++)
        write_word(ped_addr(lane, table_word(2, 63, pair)),
                   (lane == 5) ? {16'h7FFF, 16'h8000} :
                   (lane == 4) ? {16'h8000, 16'd30000} :
                   {16'(pedestal_for(4 * lane + 2 * pair + 1, 63)), 16'(pedestal_for(4 * lane + 2 * pair, 63))});
    set_control(0, 0, 2'd2, 4'd0);
    lane_pulses = 1;
    pulse_permille = 120;
    amp_min = 1500;
    amp_max = 4000;
    bcr_enable = 1;
    wait_running();
    wait_crossings(160);
    write_word(16'h000C, 700);
    wait_crossings(60);
    coef_set = '{-32, -32, 31, -32, -32};
    set_coefs();
    write_word(16'h000C, 0);
    wait_crossings(60);
    // products in range, then just above 2^k before the clamp, k = 11 to 17
    coef_set = '{31, 31, 31, 31, 31};
    set_coefs();
    pulse_permille = 10;
    for (int k = 10; k <= 17; k++) begin
      int offset = (k == 10) ? 16 : (((1 << k) + 512) * 64) / 255;
      for (int lane = 0; lane < LANES; lane++)
        for (int pair = 0; pair < 2; pair++) begin
          int t = 4 * lane + 2 * pair;
          write_word(ped_addr(lane, table_word(2, 63, pair)),
                     {16'(pedestal_for(t + 1, 63) - offset), 16'(pedestal_for(t, 63) - offset)});
        end
      wait_crossings(30);
    end
    wait_crossings(DEFER + 4);
    if (m.largest_sum != 508 || m.clipped_towers == 0)
      m.fail($sformatf("no saturated frame checked (largest sum %0d)", m.largest_sum));
  endtask

  // scan_mode with scan_en low: every tree on scan_clk, every reset from its pin
  bit [31:0] scan_held;

  task automatic scan_check(bit want, string what);
    if (ser_valid !== want) m.fail($sformatf("scan_mode: ser_valid %b %s", ser_valid, what));
    if (ahb_rdata != scan_held) m.fail($sformatf("scan_mode: ahb_rdata changed outside a read, %s", what));
  endtask

  task automatic test_scan_resets();
    int waits;
    scan_phase = 1;
    model_on = 0;
    mon_on = 0;
    grid_on = 0;
    ahb_check = 0;
    // entered with scan_clk low, just before a common edge, so no tree sees a rising edge
    @(posedge bc_clk);
    while ((now_ps() % FRAME_PS) != 0) @(posedge bc_clk);
    #(48.9);
    scan_held = ahb_rdata;
    if (!ser_valid) m.fail("bench: not running before scan_mode");
    scan_mode = 1;
    scan_run = 1;
    repeat (4) @(negedge scan_clk);
    scan_check(1, "before rst_n fell");
    // rst_n reaches the output register through the bypass at the next edge
    rst_n = 0;
    @(negedge scan_clk);
    scan_check(0, "at the first scan_clk edge after rst_n fell");
    repeat (2) begin
      @(negedge scan_clk);
      scan_check(0, "while rst_n is low");
    end
    // hresetn released through the bypass: a transfer at the next edge is taken
    hresetn = 0;
    repeat (3) begin
      @(negedge scan_clk);
      scan_check(0, "while rst_n is low");
      if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)
        m.fail($sformatf("scan_mode: readyout %b resp %b in hresetn", ahb_readyout, ahb_resp));
    end
    hresetn = 1;
    ahb_sel   = 1;
    ahb_trans = 2'b10;
    ahb_addr  = 16'h000C;
    ahb_write = 0;
    ahb_size  = 3'd0;
    @(negedge scan_clk);
    ahb_sel   = 0;
    ahb_trans = 2'b00;
    ahb_size  = 3'd2;
    if (ahb_readyout !== 1'b0 || ahb_resp !== 1'b1)
      m.fail($sformatf("scan_mode: transfer at the first scan_clk edge after hresetn rose: readyout %b resp %b, not the first ERROR cycle",
                       ahb_readyout, ahb_resp));
    scan_check(0, "in the ERROR response");
    @(negedge scan_clk);
    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b1)
      m.fail($sformatf("scan_mode: second ERROR cycle with readyout %b resp %b", ahb_readyout, ahb_resp));
    scan_check(0, "in the ERROR response");
    repeat (4) begin
      @(negedge scan_clk);
      scan_check(0, "while rst_n is low");
      if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)
        m.fail($sformatf("scan_mode AHB idle: readyout %b resp %b", ahb_readyout, ahb_resp));
    end
    // the core leaves reset at the pin, the slave sees it two edges later
    rst_n = 1;
    repeat (2) begin
      @(negedge scan_clk);
      scan_check(0, "after rst_n rose");
    end
    ahb_sel   = 1;
    ahb_trans = 2'b10;
    ahb_addr  = 16'h0000;
    ahb_write = 0;
    @(negedge scan_clk);
    ahb_sel   = 0;
    ahb_trans = 2'b00;
    waits = 0;
    while (ahb_readyout !== 1'b1 && waits < 100) begin
      if (ahb_resp !== 1'b0) break;
      @(negedge scan_clk);
      waits++;
    end
    if (waits == 0 || ahb_resp !== 1'b0 || ahb_readyout !== 1'b1)
      m.fail($sformatf("scan_mode: ID read at the third scan_clk edge after rst_n rose: readyout %b resp %b after %0d wait states",
                       ahb_readyout, ahb_resp, waits));
    else if (ahb_rdata != ID_VALUE)
      m.fail($sformatf("scan_mode: ID read 0x%08h", ahb_rdata));
    @(negedge scan_clk);
    $display("summary: scan_mode resets checked, ID read after %0d wait states", waits);
  endtask

  // run
  initial begin : main
    int min_frames;
    rst_n = 0;
    hresetn = 0;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("crossings=%d", crossings_arg)) ;
    if ($value$plusargs("rate=%d", rate_arg)) ;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    void'($urandom(seed));
    m.verbose = $test$plusargs("verbose") ? 1 : 0;
    if ($test$plusargs("trace")) m.verbose = 2;
    if ($test$plusargs("deep")) m.verbose = 3;
    if (period_ns < 9.97 || period_ns > 9.99)
      m.fail($sformatf("bench clocks are built for core_clk at 9.98 ns, not %0.3f", period_ns));
    m.rst_assert(0);
    #(150.0);
    mon_on = 1;
    // both resets have acted on every domain by now
    tpp_model_pkg::memory_check_on = 1;
    #(50.0);
    grid_on = 1;
    hresetn = 1;
    @(posedge hclk);
    ahb_check = 1;

    min_frames = 100;
    case (test_name)
      "workload":      test_workload();
      "traffic":       test_traffic();
      "rate_switch":   test_rate_switch();
      "ahb_resets":    test_ahb_resets();
      "random_resets": test_random_resets();
      "tables":        test_tables();
      "forwarding":    test_forwarding();
      "reset_update":  test_reset_update();
      "lock":          test_lock();
      "bunch":         test_bunch();
      "saturation":    test_saturation();
      default: m.fail($sformatf("unknown test %s", test_name));
    endcase

    // let the model catch up with everything in flight
    wait_crossings(DEFER + 4);
    if (test_name == "workload" || test_name == "traffic") begin
      if (latency_seen.size() == 0) m.fail("no latency measured");
      else $display("FIGURE latency_crossings %0d", latency_seen[0]);
    end
    if (m.pending_reads.size() > 0) m.fail("reads left unchecked");
    judge_rdata(1);
    if (m.frames_checked < min_frames)
      m.fail($sformatf("only %0d frames checked", m.frames_checked));
    if (test_name == "ahb_resets") test_scan_resets();
    $display("summary: %0d frames checked (%0d with hits, largest sum %0d, %0d ETs clipped), %0d skipped",
             m.frames_checked, m.frames_busy, m.largest_sum, m.clipped_towers, m.frames_skipped);
    $display("summary: %0d reads checked (%0d of unknown words), %0d transfers, longest wait %0d hclk, %0d markers, %0d rate changes",
             m.reads_checked, m.reads_open, transfers, ahb_waits_max, markers_seen, switches_done);
    $display("summary: %0d changes of ahb_rdata judged, %0d memory reads in a row that the other port held open after a read",
             rdata_changes_judged, open_row_reads);
    $display("summary: stimulus digest %016h over %0d crossings, %0d transfers and %0d reset edges",
             stimulus_digest, digest_crossings, digest_transfers, digest_resets);
    if (m.errors + memory_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", m.errors + memory_errors);
    $finish;
  end

  // watchdog
  initial begin
    longint limit_us = 3000;
    if ($value$plusargs("limit_us=%d", limit_us)) ;
    #(real'(limit_us) * 1000.0);
    $display("BENCH FAIL watchdog at %0d us", limit_us);
    $finish;
  end

endmodule
