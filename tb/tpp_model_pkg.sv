package tpp_model_pkg;

  localparam int LANES      = 6;
  localparam int TOWERS     = 4 * LANES;
  localparam int WORDS      = 512;
  localparam int MASK_WORDS = 1024;
  localparam int ORBIT      = 3564;
  localparam int LATENCY    = 9;

  localparam longint CORE_PS  = 9980;
  localparam longint BC_PS    = 24950;
  localparam longint BC2X_PS  = 12475;
  localparam longint FRAME_PS = 49900;
  localparam longint HCLK_PS  = 20000;
  localparam longint FAR      = 64'sd1 << 60;

  // the model processes a crossing this many crossings after its capture, once
  // its frame and every access that could have met it have been seen
  localparam int DEFER     = 16;
  localparam int RING      = 64;
  localparam int LOCK_SPAN = 12;

  localparam bit [31:0] ID_VALUE = 32'h4B54_0000 + LANES;

  typedef struct packed {
    bit [23:0][7:0] gain;
    bit [4:0][5:0]  coef;
    bit [9:0]       noise;
    bit [3:0]       avg_shift;
    bit [1:0]       band;
    bit             update_enable;
    bit             rate;
  } config_t;

  typedef enum int {
    REG_ID, REG_CONTROL, REG_REFRESH, REG_NOISE, REG_COEF, REG_STATUS, REG_GAIN,
    TAB_MASK, TAB_AVG, TAB_PED, UNMAPPED
  } region_t;

  typedef enum int {AHB_OKAY, AHB_ERROR, AHB_ABANDONED} ahb_status_t;

  // address map
  function automatic region_t decode(bit [15:0] addr, output int index, output int lane);
    index = 0;
    lane  = 0;
    if (addr < 16'h0028) begin
      index = int'(addr[5:2]);
      case (addr[5:2])
        4'd0: return REG_ID;
        4'd1: return REG_CONTROL;
        4'd2: return REG_REFRESH;
        4'd3: return REG_NOISE;
        4'd9: return REG_STATUS;
        default: begin
          index = int'(addr[5:2]) - 4;
          return REG_COEF;
        end
      endcase
    end
    if (addr >= 16'h0040 && addr < 16'h00A0) begin
      index = int'(addr - 16'h0040) >> 2;
      return REG_GAIN;
    end
    if (addr[15:12] == 4'h1) begin
      index = int'(addr[11:2]);
      return TAB_MASK;
    end
    if (addr >= 16'h4000 && addr < 16'h7000) begin
      lane  = int'(addr - 16'h4000) >> 11;
      index = int'(addr[10:2]);
      return TAB_AVG;
    end
    if (addr >= 16'h8000 && addr < 16'hB000) begin
      lane  = int'(addr - 16'h8000) >> 11;
      index = int'(addr[10:2]);
      return TAB_PED;
    end
    return UNMAPPED;
  endfunction

  function automatic bit [15:0] avg_addr(int lane, int word);
    return 16'h4000 + 16'(lane * 16'h800) + 16'(word * 4);
  endfunction

  function automatic bit [15:0] ped_addr(int lane, int word);
    return 16'h8000 + 16'(lane * 16'h800) + 16'(word * 4);
  endfunction

  function automatic int table_word(int band, int position, int pair);
    return (band << 7) | (position << 1) | pair;
  endfunction

  function automatic bit [31:0] register_value(config_t c, region_t region, int index);
    case (region)
      REG_CONTROL: return {24'd0, c.avg_shift, c.band, c.update_enable, c.rate};
      REG_NOISE:   return {22'd0, c.noise};
      REG_COEF:    return {26'd0, c.coef[index]};
      REG_GAIN:    return {24'd0, c.gain[index]};
      default:     return 32'd0;
    endcase
  endfunction

  function automatic config_t register_write(config_t c, region_t region, int index, bit [31:0] data);
    config_t r = c;
    case (region)
      REG_CONTROL: begin
        r.rate          = data[0];
        r.update_enable = data[1];
        r.band          = data[3:2];
        r.avg_shift     = data[7:4];
      end
      REG_NOISE: r.noise = data[9:0];
      REG_COEF:  r.coef[index] = data[5:0];
      REG_GAIN:  r.gain[index] = data[7:0];
      default: ;
    endcase
    return r;
  endfunction

  // arithmetic of the processing chain
  function automatic longint clamp(longint v, longint lo, longint hi);
    if (v < lo) return lo;
    if (v > hi) return hi;
    return v;
  endfunction

  function automatic int filter16(config_t c, int x0, int x1, int x2, int x3, int x4);
    longint f;
    f = longint'($signed(c.coef[0])) * x0 + longint'($signed(c.coef[1])) * x1 +
        longint'($signed(c.coef[2])) * x2 + longint'($signed(c.coef[3])) * x3 +
        longint'($signed(c.coef[4])) * x4;
    return int'(clamp(f >>> 3, -32768, 32767));
  endfunction

  function automatic int tower_et(int f16, int pedestal, bit [7:0] gain, bit [9:0] noise);
    longint d = longint'(f16) - longint'(pedestal);
    longint e = clamp((d * longint'(gain)) >>> 6, 0, 1023);
    if (e < longint'(noise)) e = 0;
    return int'(e);
  endfunction

  function automatic bit [15:0] average_step(bit [15:0] a, int f16, bit [3:0] shift);
    longint av = longint'($signed(a));
    longint nv = clamp(av + ((longint'(f16) - av) >>> shift), -32768, 32767);
    return nv[15:0];
  endfunction

  // frame packing
  function automatic void pack_frame(int et [TOWERS], bit marker,
                                     output bit [111:0] word0, output bit [111:0] word1,
                                     output bit [111:0] word5);
    int et7 [TOWERS];
    int sums [LANES];
    word0 = '0;
    word1 = '0;
    word5 = '0;
    for (int t = 0; t < TOWERS; t++) et7[t] = (et[t] > 127) ? 127 : et[t];
    for (int i = 0; i < LANES; i++)
      sums[i] = et7[4*i] + et7[4*i+1] + et7[4*i+2] + et7[4*i+3];
    for (int t = 0; t < 16; t++) word0[7*t +: 7] = 7'(et7[t]);
    for (int t = 16; t < TOWERS; t++) word1[7*(t-16) +: 7] = 7'(et7[t]);
    for (int i = 0; i < LANES; i++) word1[56 + 9*i +: 9] = 9'(sums[i]);
    word1[110] = marker;
    word1[111] = (^word0) ^ (^word1[110:0]);
    for (int i = 0; i < LANES; i++) word5[9*i +: 9] = 9'(sums[i]);
    for (int t = 0; t < TOWERS; t++) word5[54 + t] = (et[t] != 0);
    word5[78] = marker;
    word5[79] = ^word5[78:0];
  endfunction

  // a set of values a table word may hold, or "any" when nothing is known;
  // each value carries the newest configuration that has acted on it, so
  // that a configuration change is taken once and never undone
  localparam int STOPPED = 32'h4000_0000;

  class value_set;
    bit        any;
    bit [31:0] values[$];
    int        tags[$];

    function new(bit any = 0);
      this.any = any;
    endfunction

    function void add(bit [31:0] v, int tag = 0);
      if (any) return;
      foreach (values[i]) if (values[i] == v && tags[i] == tag) return;
      values.push_back(v);
      tags.push_back(tag);
      if (values.size() > 64) begin
        any = 1;
        values.delete();
        tags.delete();
      end
    endfunction

    function void merge(value_set other);
      if (other.any) begin
        any = 1;
        values.delete();
        tags.delete();
      end else begin
        foreach (other.values[i]) add(other.values[i], other.tags[i]);
      end
    endfunction

    function bit has(bit [31:0] v);
      if (any) return 1;
      foreach (values[i]) if (values[i] == v) return 1;
      return 0;
    endfunction

    function int distinct();
      int n = 0;
      foreach (values[i]) begin
        bit seen;
        seen = 0;
        for (int j = 0; j < i; j++) if (values[j] == values[i]) seen = 1;
        if (!seen) n++;
      end
      return n;
    endfunction

    function value_set copy();
      value_set r = new(any);
      foreach (values[i]) begin
        r.values.push_back(values[i]);
        r.tags.push_back(tags[i]);
      end
      return r;
    endfunction

    function void keep_only(bit [31:0] v);
      int tag = 0;
      foreach (values[i]) if (values[i] == v) tag = tags[i];
      any = 0;
      values.delete();
      tags.delete();
      values.push_back(v);
      tags.push_back(tag);
    endfunction

    function bit half(int upper, output int value);
      bit [15:0] h;
      if (any || values.size() == 0) return 0;
      h = upper ? values[0][31:16] : values[0][15:0];
      foreach (values[i])
        if ((upper ? values[i][31:16] : values[i][15:0]) != h) return 0;
      value = int'($signed(h));
      return 1;
    endfunction
  endclass

  // one value of a word and the window in which it may have been stored
  class version;
    longint   lo;
    longint   hi;
    value_set vs;
  endclass

  class word_history;
    version list[$];

    function new();
      version v = new;
      v.lo = -FAR;
      v.hi = -FAR;
      v.vs = new(1);
      list.push_back(v);
    endfunction

    function value_set latest();
      return list[list.size()-1].vs;
    endfunction

    function version push(longint lo, longint hi, value_set vs);
      version v = new;
      v.lo = lo;
      v.hi = hi;
      v.vs = vs;
      list.push_back(v);
      if (list.size() > 256) void'(list.pop_front());
      return v;
    endfunction

    function void drop(version v);
      foreach (list[i])
        if (list[i] == v) begin
          list.delete(i);
          return;
        end
    endfunction

    function version previous(version v);
      foreach (list[i])
        if (list[i] == v) return (i > 0) ? list[i-1] : null;
      return null;
    endfunction

    // every value the word may hold at some instant of [a, b]
    function value_set query(longint a, longint b, output int count, output version only);
      value_set r = new;
      count = 0;
      only  = null;
      for (int i = 0; i < list.size(); i++) begin
        if (list[i].lo > b) continue;
        if (i + 1 < list.size() && list[i+1].hi < a) continue;
        r.merge(list[i].vs);
        count++;
        only = list[i];
      end
      return r;
    endfunction
  endclass

  class config_version;
    int      id;
    bit      from_reset;
    longint  lo;
    longint  hi;
    config_t cands[$];
  endclass

  class config_history;
    config_version list[$];
    int            next_id;

    function new();
      config_version v = new;
      v.id = 0;
      next_id = 1;
      v.lo = -FAR;
      v.hi = -FAR;
      v.cands.push_back('0);
      list.push_back(v);
    endfunction

    function config_version last();
      return list[list.size()-1];
    endfunction

    function config_version push(longint lo, longint hi, config_t cands[$]);
      config_version v = new;
      v.id = next_id++;
      v.lo = lo;
      v.hi = hi;
      foreach (cands[i]) begin
        bit seen = 0;
        foreach (v.cands[j]) if (v.cands[j] == cands[i]) seen = 1;
        if (!seen) v.cands.push_back(cands[i]);
      end
      list.push_back(v);
      if (list.size() > 256) void'(list.pop_front());
      return v;
    endfunction

    function void drop(config_version v);
      foreach (list[i])
        if (list[i] == v) begin
          list.delete(i);
          return;
        end
    endfunction

    function config_version previous(config_version v);
      foreach (list[i])
        if (list[i] == v) return (i > 0) ? list[i-1] : null;
      return null;
    endfunction

    function void versions(longint a, longint b, output config_version r[$]);
      r.delete();
      for (int i = 0; i < list.size(); i++) begin
        if (list[i].lo > b) continue;
        if (i + 1 < list.size() && list[i+1].hi < a) continue;
        r.push_back(list[i]);
      end
    endfunction

    function void query(longint a, longint b, output config_t r[$], output int count,
                        output config_version only);
      r.delete();
      count = 0;
      only  = null;
      for (int i = 0; i < list.size(); i++) begin
        if (list[i].lo > b) continue;
        if (i + 1 < list.size() && list[i+1].hi < a) continue;
        count++;
        only = list[i];
        foreach (list[i].cands[k]) begin
          bit seen = 0;
          foreach (r[j]) if (r[j] == list[i].cands[k]) seen = 1;
          if (!seen) r.push_back(list[i].cands[k]);
        end
      end
    endfunction
  endclass

  // one rst_n assertion and what followed its release
  class epoch;
    longint     assert_ps;
    longint     release_ps;
    int         c_lo;
    int         c_hi;
    int         first_bcr;
    int         valid_from;
    int         cand_lo;
    int         cand_hi;
    int         lock_first;
    bit [127:0] pstate [LOCK_SPAN];
    bit         pstarted [LOCK_SPAN];
    int         bunch;

    function new(longint t);
      assert_ps  = t;
      release_ps = FAR;
      c_lo       = -1;
      c_hi       = -1;
      first_bcr  = -1;
      valid_from = -1;
      cand_lo    = -1;
      cand_hi    = -1;
      lock_first = -1;
      bunch      = 0;
      for (int k = 0; k < LOCK_SPAN; k++) begin
        pstate[k]   = '0;
        pstarted[k] = 0;
      end
    endfunction
  endclass

  class ahb_op;
    bit [15:0]     addr;
    bit            write;
    bit [2:0]      size;
    bit [31:0]     wdata;
    longint        t_start;
    longint        t_end;
    ahb_status_t   status;
    bit [31:0]     rdata;
    region_t       region;
    int            index;
    int            lane;
    bit            static_error;
    bit            ignored;
    int            waits;
    version        tentative;
    config_version tentative_config;
  endclass

  // train position state {filled(n-1), p} as a set of 128 possibilities
  function automatic bit [127:0] position_step(bit [127:0] s, bit may_empty, bit may_filled);
    bit [127:0] r = '0;
    for (int i = 0; i < 128; i++) begin
      if (s[i]) begin
        int p    = i % 64;
        int prev = i / 64;
        int next = (p == 63) ? 63 : p + 1;
        if (may_empty) r[next] = 1;
        if (may_filled) r[64 + (prev ? next : 0)] = 1;
      end
    end
    return r;
  endfunction

  function automatic bit [63:0] positions_of(bit [127:0] s);
    return s[63:0] | s[127:64];
  endfunction

  class tpp_model;
    word_history   avg  [LANES][WORDS];
    word_history   ped  [LANES][WORDS];
    word_history   mask [MASK_WORDS];
    config_history cfg;
    epoch          epochs[$];

    // stimulus and per-crossing results
    bit [11:0] samples  [RING][TOWERS];
    bit        bcr      [RING];
    int        e_value  [RING][TOWERS];
    bit        e_known  [RING][TOWERS];
    int        e_tag    [RING];
    int        bunch_of [RING];

    // output as seen by the monitor, by crossing
    bit        obs_valid     [int];
    bit        obs_checkable [int];
    bit        obs_excused   [int];
    bit        obs_mode      [int];
    bit [111:0] obs_word0    [int];
    bit [111:0] obs_word1    [int];

    ahb_op     pending_reads[$];
    int        processed;
    longint    processed_ps;

    // refresh pass
    bit        refresh_active;
    bit        refresh_ever;
    longint    refresh_lo;
    longint    refresh_hi;
    longint    refresh_cut;
    longint    refresh_end;
    int        refresh_done;
    longint    table_starts[$];

    // hclk reset
    longint    hreset_assert_ps;
    longint    hreset_release_ps;

    int        errors;
    int        frames_checked;
    int        frames_skipped;
    int        frames_busy;
    int        reads_open;
    int        largest_sum;
    int        clipped_towers;
    int        reads_checked;
    int        verbose;

    function new();
      for (int l = 0; l < LANES; l++)
        for (int w = 0; w < WORDS; w++) begin
          avg[l][w] = new;
          ped[l][w] = new;
        end
      for (int w = 0; w < MASK_WORDS; w++) mask[w] = new;
      cfg = new;
      for (int i = 0; i < RING; i++) begin
        e_tag[i] = -1;
        bcr[i]   = 0;
        bunch_of[i] = -1;
        for (int t = 0; t < TOWERS; t++) begin
          samples[i][t] = '0;
          e_value[i][t] = 0;
          e_known[i][t] = 0;
        end
      end
      processed        = 0;
      processed_ps     = 0;
      refresh_active   = 0;
      refresh_ever     = 0;
      refresh_lo       = 0;
      refresh_hi       = 0;
      refresh_cut      = FAR;
      refresh_end      = -FAR;
      refresh_done     = 0;
      hreset_assert_ps = -FAR;
      hreset_release_ps = -FAR;
      errors           = 0;
      frames_checked   = 0;
      frames_skipped   = 0;
      frames_busy      = 0;
      reads_open       = 0;
      largest_sum      = 0;
      clipped_towers   = 0;
      reads_checked    = 0;
      verbose          = 0;
    endfunction

    function void fail(string msg);
      errors++;
      if (errors <= 40) $display("BENCH FAIL %0t: %s", $realtime, msg);
    endfunction

    // stimulus and resets
    function void record(int n, bit [11:0] smp [TOWERS], bit b);
      epoch e;
      for (int t = 0; t < TOWERS; t++) samples[n % RING][t] = smp[t];
      bcr[n % RING] = b;
      if (epochs.size() == 0) return;
      e = epochs[epochs.size()-1];
      if (b && e.first_bcr < 0 && e.release_ps < FAR && longint'(n) * BC_PS > e.release_ps)
        e.first_bcr = n;
    endfunction

    function void rst_assert(longint t);
      epoch e;
      config_t reset_cfg [$];
      config_version v;
      if (epochs.size() > 0 && epochs[epochs.size()-1].release_ps == FAR) return;
      e = new(t);
      epochs.push_back(e);
      reset_cfg.push_back('0);
      v = cfg.push(t, t + 3 * CORE_PS, reset_cfg);
      v.from_reset = 1;
      if (refresh_active && refresh_cut == FAR) refresh_cut = t;
    endfunction

    function void rst_release(longint t);
      epoch e = epochs[epochs.size()-1];
      e.release_ps = t;
      e.c_lo = first_copy(int'(t / BC_PS) + ((t % BC_PS == 0) ? 0 : 1));
      e.c_hi = first_copy(int'(t / BC_PS) + 1);
    endfunction

    // The first crossing copied into the core after a release of rst_n
    // whose bc_clk synchronizer takes it at the bc_clk edge nb (Kingaroy-TPP
    // specification, Resets and Slot frame). The synchronizer's output rises
    // at edge nb + 1, so the domain's registers leave reset at edge nb + 2,
    // where the toggle first rises. The core samples it at its next edge; at
    // an edge that coincides with a bc_clk edge it still samples the old
    // value. The core's own synchronizer has released the sequencer two core
    // edges after the release, before any change can be sampled. If the toggle
    // rises at the edge of slot 0 of a frame, the sampled value changes at the
    // edges of slots 1 and 3 and the lock is at slot 3; if it rises at the
    // bc_clk edge in the middle of the frame before, the first run is three
    // samples long and the lock is again at slot 3 of that frame. Either way
    // the lock is at slot 3 of the first frame that starts at or after the
    // rise, and the first copy is crossing A of the next frame, at its edge
    // of slot 1. A release on a bc_clk edge may be taken at that edge or the
    // next, so rst_release takes both.
    function int first_copy(int nb);
      int rise = nb + 2;
      int frame = rise + (rise % 2);
      return frame + 2;
    endfunction

    function epoch current();
      return (epochs.size() > 0) ? epochs[epochs.size()-1] : null;
    endfunction

    // the first valid crossing, as the output shows it, against the rule
    function void valid_seen(int v);
      epoch e = current();
      int b;
      if (e == null || e.release_ps == FAR) begin
        fail($sformatf("ser_valid high for crossing %0d while rst_n is low", v));
        return;
      end
      b = e.first_bcr;
      e.valid_from = v;
      if (b < 0 || v < b) begin
        fail($sformatf("first valid crossing %0d before any dig_bcr since reset (first %0d)", v, b));
        e.cand_lo = e.c_lo;
        e.cand_hi = e.c_hi;
        return;
      end
      if (v > b) begin
        if (v - 5 < e.c_lo || v - 5 > e.c_hi)
          fail($sformatf("first valid crossing %0d: first copy at crossing %0d, where the release at %0d ps gives %0d..%0d",
                         v, v - 5, e.release_ps, e.c_lo, e.c_hi));
        e.cand_lo    = v - 5;
        e.cand_hi    = v - 5;
        e.lock_first = v - 5;
      end else begin
        if (e.c_lo + 5 > b)
          fail($sformatf("first valid crossing %0d is dig_bcr's, before the lock allows", v));
        e.cand_lo = e.c_lo;
        e.cand_hi = (b - 5 < e.c_hi) ? b - 5 : e.c_hi;
      end
      if (verbose > 0)
        $display("note: release at %0d ps, first valid crossing %0d (dig_bcr %0d, earliest copy %0d)",
                 e.release_ps, v, b, e.c_lo);
    endfunction

    // reset state of the core at an AHB transfer: 0 out of reset, 1 in reset,
    // 2 either
    function int core_reset_state(longint t_start, longint t_end);
      bit in_reset = 0;
      bit open = 0;
      foreach (epochs[i]) begin
        epoch e = epochs[i];
        if (e.assert_ps <= t_start && t_start <= e.release_ps + HCLK_PS) in_reset = 1;
        else if (e.assert_ps > t_start && e.assert_ps <= t_end) open = 1;
        else if (e.assert_ps < t_start && t_start > e.release_ps + HCLK_PS &&
                 t_start <= e.release_ps + 5 * HCLK_PS) open = 1;
      end
      return in_reset ? 1 : open ? 2 : 0;
    endfunction

    function bit reset_cuts(longint t_start, longint t_end);
      foreach (epochs[i])
        if (epochs[i].assert_ps > t_start && epochs[i].assert_ps <= t_end) return 1;
      return 0;
    endfunction

    // The slave leaves hresetn through a two-flop synchronizer, so a transfer
    // that starts while hresetn is low or at the first two hclk edges after it
    // rises is ignored with a zero-wait OKAY.
    function bit hreset_ignores(longint t);
      if (t < hreset_assert_ps) return 0;
      if (hreset_release_ps < hreset_assert_ps) return 1;
      return t <= hreset_release_ps + 2 * HCLK_PS;
    endfunction

    // AHB transfers
    function void ahb_begin(ahb_op op);
      config_version last;
      config_t next [$];
      value_set vs;
      bit all_off;
      op.region = decode(op.addr, op.index, op.lane);
      op.static_error = (op.size != 3'd2) || (op.addr[1:0] != 2'b00) || (op.region == UNMAPPED) ||
                        (op.write && (op.region == REG_ID || op.region == REG_STATUS));
      op.tentative = null;
      op.tentative_config = null;
      op.ignored = hreset_ignores(op.t_start);
      if (op.ignored) return;
      if ((op.region == TAB_AVG || op.region == TAB_PED) && refresh_active) table_starts.push_back(op.t_start);
      if (!op.write || op.static_error) return;
      case (op.region)
        REG_CONTROL, REG_NOISE, REG_COEF, REG_GAIN: begin
          last = cfg.last();
          foreach (last.cands[i]) next.push_back(register_write(last.cands[i], op.region, op.index, op.wdata));
          op.tentative_config = cfg.push(op.t_start, FAR, next);
        end
        TAB_MASK: begin
          vs = new;
          vs.add({24'd0, op.wdata[7:0]});
          op.tentative = mask[op.index].push(op.t_start, FAR, vs);
        end
        TAB_PED: begin
          vs = new;
          vs.add(op.wdata);
          op.tentative = ped[op.lane][op.index].push(op.t_start, FAR, vs);
        end
        TAB_AVG: begin
          all_off = 1;
          last = cfg.last();
          foreach (last.cands[i]) if (last.cands[i].update_enable) all_off = 0;
          if (all_off) begin
            vs = new;
            vs.add(op.wdata);
            op.tentative = avg[op.lane][op.index].push(op.t_start, FAR, vs);
          end
        end
        default: ;
      endcase
    endfunction

    function word_history table_of(ahb_op op);
      case (op.region)
        TAB_MASK: return mask[op.index];
        TAB_AVG:  return avg[op.lane][op.index];
        TAB_PED:  return ped[op.lane][op.index];
        default:  return null;
      endcase
    endfunction

    function void ahb_abandon(ahb_op op, longint t);
      word_history h = table_of(op);
      if (op.tentative != null) begin
        version prev = h.previous(op.tentative);
        if (prev != null) op.tentative.vs.merge(prev.vs);
        op.tentative.hi = t + 10 * HCLK_PS;
      end
      if (op.tentative_config != null) begin
        config_version prev = cfg.previous(op.tentative_config);
        if (prev != null) foreach (prev.cands[i]) op.tentative_config.cands.push_back(prev.cands[i]);
        op.tentative_config.hi = t + 10 * HCLK_PS;
      end
    endfunction

    function void ahb_finish(ahb_op op);
      int  reset_state;
      bit  must_error;
      bit  may_error;
      config_t cands [$];
      int count;
      config_version only;
      word_history h = table_of(op);

      if (op.status == AHB_ABANDONED) begin
        ahb_abandon(op, op.t_end);
        return;
      end

      if (op.ignored) begin
        if (op.status != AHB_OKAY || op.waits != 0)
          fail($sformatf("AHB %s 0x%04h at %0d ps, %0d ps after hresetn rose: %s after %0d wait states, not a zero-wait OKAY",
                         op.write ? "write" : "read", op.addr, op.t_start, op.t_start - hreset_release_ps,
                         op.status.name(), op.waits));
        return;
      end

      must_error  = op.static_error;
      may_error   = 0;
      reset_state = core_reset_state(op.t_start, op.t_end);
      if (reset_state == 1) must_error = 1;
      if (reset_state == 2) may_error = 1;
      if (op.write && op.region == TAB_AVG && !op.static_error) begin
        bit some_on = 0;
        bit some_off = 0;
        cfg.query(op.t_start, op.t_end, cands, count, only);
        foreach (cands[i]) if (cands[i].update_enable) some_on = 1; else some_off = 1;
        if (some_on && !some_off) must_error = 1;
        if (some_on && some_off) may_error = 1;
      end

      if (must_error && op.status == AHB_OKAY)
        fail($sformatf("AHB %s 0x%04h size %0d: OKAY where ERROR is required",
                       op.write ? "write" : "read", op.addr, op.size));
      if (!must_error && !may_error && op.status == AHB_ERROR)
        fail($sformatf("AHB %s 0x%04h: ERROR where OKAY is required",
                       op.write ? "write" : "read", op.addr));

      // a table write cut by rst_n may have landed whole before its ERROR
      if (op.status == AHB_ERROR && op.tentative != null && reset_cuts(op.t_start, op.t_end)) begin
        version prev = h.previous(op.tentative);
        if (prev != null) op.tentative.vs.merge(prev.vs);
        op.tentative.hi = op.t_end;
        return;
      end

      if (op.status == AHB_ERROR) begin
        if (op.tentative != null) h.drop(op.tentative);
        if (op.tentative_config != null) cfg.drop(op.tentative_config);
        return;
      end

      if (op.write) begin
        if (op.tentative != null) op.tentative.hi = op.t_end;
        if (op.tentative_config != null) op.tentative_config.hi = op.t_end;
        if (op.region == TAB_AVG && op.tentative == null && !op.static_error) begin
          value_set vs = new;
          vs.add(op.wdata);
          void'(h.push(op.t_start, op.t_end, vs));
        end
        if (op.region == REG_REFRESH && op.wdata[0]) refresh_start(op);
      end else begin
        pending_reads.push_back(op);
      end
    endfunction

    // refresh pass
    function longint copy_lo(int w);
      return refresh_lo + longint'(w) * FRAME_PS;
    endfunction

    // each access to the averages or pedestals may hold a copy back by a frame
    function longint copy_hi(int w);
      int count = 0;
      forever begin
        longint hi = refresh_hi + longint'(w + 3 + count) * FRAME_PS;
        int seen = 0;
        foreach (table_starts[i]) if (table_starts[i] < hi) seen++;
        if (seen == count) return hi;
        count = seen;
      end
    endfunction

    function bit refresh_surely_over(longint t);
      if (!refresh_ever) return 1;
      if (refresh_cut < FAR && t > refresh_cut + 3 * CORE_PS) return 1;
      if (!refresh_active && t > refresh_end + FRAME_PS) return 1;
      return 0;
    endfunction

    function void refresh_start(ahb_op op);
      if (refresh_surely_over(op.t_start)) begin
        refresh_active = 1;
        refresh_ever   = 1;
        refresh_lo     = op.t_start;
        refresh_hi     = op.t_end;
        refresh_cut    = FAR;
        table_starts.delete();
        refresh_done   = 0;
        refresh_end    = FAR;
      end else if (op.t_end < copy_lo(WORDS - 1)) begin
        // ignored while busy
      end else begin
        fail("bench: REFRESH write too close to the end of a pass");
      end
    endfunction

    function void refresh_materialize();
      while (refresh_active) begin
        int w = refresh_done;
        longint lo, hi;
        bit maybe;
        if (w >= WORDS) begin
          refresh_active = 0;
          break;
        end
        lo = copy_lo(w);
        hi = copy_hi(w);
        maybe = 0;
        if (refresh_cut < FAR) begin
          if (lo > refresh_cut + 3 * CORE_PS) begin
            refresh_active = 0;
            refresh_end = refresh_cut;
            break;
          end
          if (hi > refresh_cut) begin
            maybe = 1;
            hi = refresh_cut + 3 * CORE_PS;
          end
        end
        if (hi >= processed_ps - BC_PS) break;
        for (int l = 0; l < LANES; l++) begin
          int count;
          version only;
          value_set s = avg[l][w].query(lo, hi, count, only);
          if (maybe) s.merge(ped[l][w].latest());
          void'(ped[l][w].push(lo, hi, s));
        end
        refresh_done++;
        if (refresh_done == WORDS) begin
          refresh_active = 0;
          refresh_end = hi;
        end
      end
    endfunction

    function bit refresh_pending(int w, longint b);
      if (!refresh_active || w < refresh_done) return 0;
      if (refresh_cut < FAR && copy_lo(w) > refresh_cut + 3 * CORE_PS) return 0;
      return copy_lo(w) <= b;
    endfunction

    // the bench keeps its own pedestal writes out of a word's copy window
    function bit refresh_near(int w, longint t);
      if (!refresh_active) return 0;
      if (w < refresh_done && copy_hi(w) < t - 4 * FRAME_PS) return 0;
      if (copy_lo(w) > t + 60 * FRAME_PS) return 0;
      return 1;
    endfunction

    function void check_refresh_bits(ahb_op op, bit [31:0] r, bit busy_only);
      bit must_busy = 0;
      bit must_idle = 0;
      if (refresh_surely_over(op.t_start)) must_idle = 1;
      else if (refresh_ever && op.t_start > refresh_hi && refresh_cut == FAR &&
               op.t_end < copy_lo(WORDS - 1))
        must_busy = 1;
      if (must_busy && !r[0]) fail($sformatf("REFRESH/STATUS busy low during a pass (0x%08h)", r));
      if (must_idle && r[0])  fail($sformatf("REFRESH/STATUS busy high with no pass (0x%08h)", r));
      if (busy_only) return;
      if (r[31:25] != 0 || r[15:1] != 0) fail($sformatf("REFRESH unused bits set (0x%08h)", r));
      if (r[0] && !must_idle) begin
        int lo = 0;
        int hi = 0;
        for (int w = 0; w < WORDS; w++) begin
          if (copy_hi(w) < op.t_start) lo = w + 1;
          if (copy_lo(w) <= op.t_end) hi = w + 1;
        end
        if (hi > WORDS - 1) hi = WORDS - 1;
        if (int'(r[24:16]) < lo || int'(r[24:16]) > hi)
          fail($sformatf("REFRESH next address %0d outside %0d..%0d", r[24:16], lo, hi));
      end
    endfunction

    function void check_status(ahb_op op);
      bit [31:0] r = op.rdata;
      epoch e = null;
      foreach (epochs[i]) if (epochs[i].assert_ps <= op.t_start) e = epochs[i];
      if (r[31:3] != 0) fail($sformatf("STATUS unused bits set (0x%08h)", r));
      check_refresh_bits(op, {31'd0, r[2]}, 1);
      if (e == null || e.release_ps == FAR) return;
      if (op.t_start > longint'(e.c_hi + 2) * BC_PS && !r[0])
        fail($sformatf("STATUS.locked low at %0d ps, release at %0d ps", op.t_start, e.release_ps));
      if (e.valid_from >= 0) begin
        if (op.t_start > longint'(e.valid_from + 3) * BC_PS && !r[1])
          fail("STATUS.running low after the first valid crossing");
        if (op.t_end < longint'(e.valid_from - 1) * BC_PS && r[1])
          fail("STATUS.running high before the first valid crossing");
      end else if (op.t_end < processed_ps && r[1]) begin
        fail("STATUS.running high before the first valid crossing");
      end
      // the lock register sets at the edge of slot 4 of the frame before
      // the first copy, 9.98 ns before that copy's capture edge
      if (op.t_end < longint'(e.c_lo - 1) * BC_PS && r[0])
        fail("STATUS.locked high before the slot lock");
    endfunction

    function void check_read(ahb_op op);
      config_t cands [$];
      int count;
      config_version only_cfg;
      version only;
      value_set vs;
      bit ok;
      reads_checked++;
      case (op.region)
        REG_ID:
          if (op.rdata != ID_VALUE) fail($sformatf("ID read 0x%08h", op.rdata));
        REG_CONTROL, REG_NOISE, REG_COEF, REG_GAIN: begin
          cfg.query(op.t_start, op.t_end, cands, count, only_cfg);
          ok = 0;
          foreach (cands[i]) if (register_value(cands[i], op.region, op.index) == op.rdata) ok = 1;
          if (!ok)
            fail($sformatf("read 0x%04h gave 0x%08h, expected 0x%08h", op.addr, op.rdata,
                           register_value(cands[0], op.region, op.index)));
          else if (count == 1 && only_cfg.cands.size() > 1) begin
            config_t keep [$];
            foreach (only_cfg.cands[i])
              if (register_value(only_cfg.cands[i], op.region, op.index) == op.rdata)
                keep.push_back(only_cfg.cands[i]);
            only_cfg.cands = keep;
          end
        end
        REG_REFRESH: check_refresh_bits(op, op.rdata, 0);
        REG_STATUS:  check_status(op);
        TAB_MASK, TAB_AVG, TAB_PED: begin
          word_history h = table_of(op);
          if (op.region == TAB_PED && refresh_pending(op.index, op.t_end)) begin
            reads_open++;
            return;
          end
          vs = h.query(op.t_start, op.t_end, count, only);
          if (vs.any) begin
            reads_open++;
            if (verbose > 1) begin
              $display("note: read 0x%04h of an unknown word; versions:", op.addr);
              foreach (h.list[i])
                if (i < 12 || i >= h.list.size() - 3)
                  $display("note:   %0d..%0d %s %0d values", h.list[i].lo, h.list[i].hi,
                           h.list[i].vs.any ? "any" : "", h.list[i].vs.values.size());
            end
          end
          if (!vs.has(op.rdata)) begin
            fail($sformatf("read 0x%04h gave 0x%08h, expected %s0x%08h%s", op.addr, op.rdata,
                           vs.values.size() > 1 ? "one of " : "",
                           vs.values.size() > 0 ? vs.values[0] : 0,
                           vs.values.size() > 1 ? $sformatf(" (%0d values)", vs.values.size()) : ""));
          end else if (count == 1 && (only.vs.any || only.vs.distinct() > 1)) begin
            only.vs.keep_only(op.rdata);
          end
        end
        default: ;
      endcase
    endfunction

    // the processing of one crossing
    function epoch epoch_of(int n, output bit dropped, output longint cut);
      longint cap = longint'(n) * BC_PS;
      epoch e = null;
      cut = FAR;
      dropped = 1;
      foreach (epochs[i]) begin
        if (epochs[i].assert_ps <= cap) e = epochs[i];
        else if (cut == FAR) cut = epochs[i].assert_ps;
      end
      if (e == null || e.release_ps == FAR || cap <= e.release_ps || n < e.c_lo) return e;
      dropped = 0;
      return e;
    endfunction

    function void filled_set(int lo, int hi, longint a, longint b, output bit may_empty,
                             output bit may_filled);
      may_empty = 0;
      may_filled = 0;
      for (int k = lo; k <= hi; k++) begin
        int count;
        version only;
        value_set vs;
        int bunch = (k < 0) ? 0 : k % ORBIT;
        vs = mask[bunch >> 3].query(a, b, count, only);
        if (vs.any) begin
          may_empty = 1;
          may_filled = 1;
        end else begin
          foreach (vs.values[i]) if (vs.values[i][bunch % 8]) may_filled = 1; else may_empty = 1;
        end
      end
    endfunction

    function int f16_of(config_t c, int n, int t);
      return filter16(c, samples[n % RING][t], samples[(n - 1) % RING][t], samples[(n - 2) % RING][t],
                      samples[(n - 3) % RING][t], samples[(n - 4) % RING][t]);
    endfunction

    // distinct configurations that may act on crossing n
    function void processing_configs(int n, output config_t r[$], output bit mixed);
      config_t all [$];
      int count;
      config_version only;
      longint cap = longint'(n) * BC_PS;
      cfg.query(cap - BC_PS, cap + LATENCY * BC_PS, all, count, only);
      r.delete();
      foreach (all[i]) begin
        config_t c = all[i];
        bit seen = 0;
        c.rate = 0;
        foreach (r[j]) if (r[j] == c) seen = 1;
        if (!seen) r.push_back(c);
      end
      mixed = r.size() > 1;
    endfunction

    function void compute_et(int n, config_t cfgs[$], bit [63:0] pset);
      longint cap = longint'(n) * BC_PS;
      e_tag[n % RING] = n;
      for (int t = 0; t < TOWERS; t++) begin
        int lane = t / 4;
        int pair = (t % 4) / 2;
        bit known = 1;
        bit first = 1;
        int value = 0;
        foreach (cfgs[i]) begin
          int f = f16_of(cfgs[i], n, t);
          for (int p = 0; p < 64; p++) begin
            if (pset[p]) begin
              int w = table_word(cfgs[i].band, p, pair);
              int count;
              version only;
              int pv;
              value_set vs;
              int e;
              if (cfgs[i].gain[t] == 0) begin
                if (!first && value != 0) known = 0;
                first = 0;
                value = 0;
                continue;
              end
              if (refresh_pending(w, cap + LATENCY * BC_PS)) begin
                known = 0;
                continue;
              end
              vs = ped[lane][w].query(cap, cap + LATENCY * BC_PS, count, only);
              if (!vs.half(t % 2, pv)) begin
                known = 0;
                continue;
              end
              e = tower_et(f, pv, cfgs[i].gain[t], cfgs[i].noise);
              if (first) value = e;
              else if (e != value) known = 0;
              first = 0;
            end
          end
        end
        if (first) known = 0;
        e_value[n % RING][t] = value;
        e_known[n % RING][t] = known;
      end
    endfunction

    // A configuration write landing while a crossing is in flight may reach
    // each field of its update separately, but once a newer configuration has
    // acted on a word no older one does again. A value tagged with version k
    // may therefore take any mix of the fields of versions k to j, and is then
    // tagged j. A crossing cut by rst_n may stop updating at any point.
    function void apply_updates(int n, bit [63:0] pset, bit maybe, int epoch_index);
      longint cap = longint'(n) * BC_PS;
      config_version vers [$];
      bit [3:0] bands = '0;
      bit some_on = 0;
      cfg.versions(cap - BC_PS, cap + LATENCY * BC_PS, vers);
      // a crossing that rst_n cuts is updated with its own configuration or
      // not at all, never from cleared registers
      for (int i = 1; i < vers.size(); i++)
        if (vers[i].from_reset) begin
          while (vers.size() > i) void'(vers.pop_back());
          maybe = 1;
          break;
        end
      foreach (vers[i])
        foreach (vers[i].cands[k]) begin
          bands[vers[i].cands[k].band] = 1;
          if (vers[i].cands[k].update_enable) some_on = 1;
        end
      if (!some_on) return;
      for (int lane = 0; lane < LANES; lane++)
        for (int pair = 0; pair < 2; pair++)
          for (int band = 0; band < 4; band++) begin
            if (!bands[band]) continue;
            for (int p = 0; p < 64; p++) begin
              if (!pset[p]) continue;
              update_word(n, lane, pair, band, p, vers, $countones(pset) > 1, maybe, epoch_index);
            end
          end
    endfunction

    function void update_word(int n, int lane, int pair, int band, int p, config_version vers[$],
                              bit position_open, bit maybe, int epoch_index);
      longint cap = longint'(n) * BC_PS;
      int w = table_word(band, p, pair);
      int t0 = 4 * lane + 2 * pair;
      value_set prev = avg[lane][w].latest();
      value_set next = new;
      bit changed = 0;
      if (prev.any) begin
        // a shift of 0 stores the filter output whatever the word held
        bit all_zero = 1;
        foreach (vers[i])
          foreach (vers[i].cands[k])
            if (vers[i].cands[k].update_enable && vers[i].cands[k].avg_shift != 0) all_zero = 0;
        if (!all_zero || vers.size() > 1 || position_open || maybe) begin
          if (verbose > 2 && lane == 0) $display("note: crossing %0d word %0d stays unknown", n, w);
          next.any = 1;
        end else begin
          config_t c = vers[0].cands[0];
          if (vers[0].cands.size() == 1 && c.update_enable && c.band == band) begin
            next.add({16'(f16_of(c, n, t0 + 1)), 16'(f16_of(c, n, t0))}, vers[0].id);
          end else begin
            next.any = 1;
          end
        end
        void'(avg[lane][w].push(cap, cap + LATENCY * BC_PS, next));
        return;
      end
      // tags older than the window, or stopped in an earlier epoch, all mean
      // the same: fold them so that equal values merge
      begin
        value_set folded = new;
        foreach (prev.values[i]) begin
          int tag = prev.tags[i];
          if (tag >= STOPPED && tag != STOPPED + epoch_index) tag = 0;
          if (tag < STOPPED && tag < vers[0].id) tag = vers[0].id;
          folded.add(prev.values[i], tag);
        end
        prev = folded;
      end
      foreach (prev.values[i]) begin
        bit [31:0] v = prev.values[i];
        int tag = prev.tags[i];
        int first = 0;
        // stopped by the rst_n of this epoch: later epochs update it again
        if (tag == STOPPED + epoch_index) begin
          next.add(v, tag);
          continue;
        end
        if (tag >= STOPPED) tag = 0;
        while (first < vers.size() - 1 && vers[first].id < tag) first++;
        if (vers[first].id < tag) first = vers.size() - 1;
        for (int last = first; last < vers.size(); last++) begin
          config_t mixes [$];
          mix_fields(vers, first, last, mixes);
          if (mixes.size() > 32) begin
            if (verbose > 2 && lane == 0) $display("note: crossing %0d word %0d: %0d mixes of versions %0d..%0d", n, w, mixes.size(), first, last);
            next.any = 1;
            break;
          end
          foreach (mixes[k]) begin
            config_t c = mixes[k];
            if (c.update_enable && c.band == band) begin
              bit [31:0] u = {average_step(v[31:16], f16_of(c, n, t0 + 1), c.avg_shift),
                              average_step(v[15:0], f16_of(c, n, t0), c.avg_shift)};
              next.add(u, vers[last].id);
              if (position_open) next.add(v, vers[last].id);
            end else begin
              next.add(v, vers[last].id);
            end
          end
        end
        if (next.any) break;
        if (maybe) next.add(v, STOPPED + epoch_index);
      end
      if (verbose > 2 && lane == 0 && next.any)
        $display("note: crossing %0d word %0d lost: %0d values before, %0d versions, open %0d, maybe %0d",
                 n, w, prev.values.size(), vers.size(), position_open, maybe);
      void'(avg[lane][w].push(cap, cap + LATENCY * BC_PS, next));
    endfunction

    // every mix of the update fields of versions first to last
    function void mix_fields(config_version vers[$], int first, int last, output config_t r[$]);
      config_t all [$];
      r.delete();
      for (int i = first; i <= last; i++)
        foreach (vers[i].cands[k]) all.push_back(vers[i].cands[k]);
      r.push_back(all[0]);
      if (all.size() == 1) return;
      for (int field = 0; field < 8; field++) begin
        config_t grown [$];
        foreach (r[i]) begin
          foreach (all[j]) begin
            config_t c;
            bit seen;
            c = r[i];
            case (field)
              0: c.update_enable = all[j].update_enable;
              1: c.band          = all[j].band;
              2: c.avg_shift     = all[j].avg_shift;
              default: c.coef[field - 3] = all[j].coef[field - 3];
            endcase
            seen = 0;
            foreach (grown[g]) if (grown[g] == c) seen = 1;
            if (!seen) grown.push_back(c);
          end
        end
        r = grown;
        if (r.size() > 32) return;
      end
    endfunction

    function void check_frame(int n, longint cut);
      int et [TOWERS];
      bit known = 1;
      bit required;
      bit [111:0] w0, w1, w5;
      longint out_ps = longint'(n + LATENCY) * BC_PS;
      required = (out_ps < cut) && !(obs_excused.exists(n) && obs_excused[n]);
      if (!obs_valid.exists(n)) begin
        if (required) fail($sformatf("crossing %0d: no output observed", n));
        return;
      end
      if (!obs_valid[n]) begin
        if (required) fail($sformatf("crossing %0d: ser_valid low in the running state", n));
        forget(n);
        return;
      end
      if (!obs_checkable[n]) begin
        forget(n);
        return;
      end
      for (int t = 0; t < TOWERS; t++) begin
        int em1, e0, ep1;
        if (e_tag[(n - 1) % RING] != n - 1 || e_tag[n % RING] != n || e_tag[(n + 1) % RING] != n + 1 ||
            !e_known[(n - 1) % RING][t] || !e_known[n % RING][t] || !e_known[(n + 1) % RING][t]) begin
          known = 0;
          break;
        end
        em1 = e_value[(n - 1) % RING][t];
        e0  = e_value[n % RING][t];
        ep1 = e_value[(n + 1) % RING][t];
        et[t] = (e0 > em1 && e0 >= ep1) ? e0 : 0;
      end
      if (!known || bunch_of[n % RING] < 0) begin
        frames_skipped++;
        forget(n);
        return;
      end
      pack_frame(et, bunch_of[n % RING] == 0, w0, w1, w5);
      if (obs_mode[n] == 0) begin
        if (obs_word0[n] != w0 || obs_word1[n] != w1)
          fail($sformatf("crossing %0d frame (10.24):\n  got  %028h %028h\n  want %028h %028h",
                         n, obs_word0[n], obs_word1[n], w0, w1));
      end else begin
        if (obs_word0[n] != w5)
          fail($sformatf("crossing %0d frame (5.12):\n  got  %028h\n  want %028h", n, obs_word0[n], w5));
      end
      frames_checked++;
      if (w0 != 0 || w1[109:0] != 0) frames_busy++;
      for (int i = 0; i < LANES; i++)
        if (int'(w1[56 + 9*i +: 9]) > largest_sum) largest_sum = int'(w1[56 + 9*i +: 9]);
      for (int t = 0; t < TOWERS; t++) if (et[t] > 127) clipped_towers++;
      if (verbose > 2 && (et[4] > 127 || et[8] > 127))
        $display("note: crossing %0d ETs %p", n, et);
      forget(n);
    endfunction

    function void forget(int n);
      obs_valid.delete(n);
      obs_checkable.delete(n);
      obs_excused.delete(n);
      obs_mode.delete(n);
      obs_word0.delete(n);
      obs_word1.delete(n);
    endfunction

    function void process(int n);
      bit dropped;
      longint cut;
      longint cap = longint'(n) * BC_PS;
      epoch e = epoch_of(n, dropped, cut);
      int blo, bhi;
      bit may_empty, may_filled;
      bit [63:0] pset;
      config_t cfgs [$];
      bit mixed;

      if (dropped) begin
        e_tag[n % RING] = -1;
        bunch_of[n % RING] = -1;
        forget(n - 1);
        return;
      end

      // bunch number
      if (e.first_bcr >= 0 && n >= e.first_bcr) begin
        if (n == e.first_bcr || bcr[n % RING]) e.bunch = 0;
        else e.bunch = (e.bunch + 1) % ORBIT;
        blo = e.bunch;
        bhi = e.bunch;
        bunch_of[n % RING] = e.bunch;
      end else begin
        blo = n - e.c_lo - 4;
        bhi = n - e.c_lo + 2;
        bunch_of[n % RING] = -1;
      end
      filled_set(blo, bhi, cap - BC_PS, cap + 2 * BC_PS, may_empty, may_filled);

      // train position for every lock candidate
      pset = '0;
      for (int k = 0; k < LOCK_SPAN; k++) begin
        int c = e.c_lo + k;
        bit consistent;
        if (n == c) begin
          e.pstate[k] = position_step(128'd1, may_empty, may_filled);
          e.pstarted[k] = 1;
        end else if (e.pstarted[k]) begin
          e.pstate[k] = position_step(e.pstate[k], may_empty, may_filled);
        end
        consistent = e.pstarted[k] && c <= e.c_hi && (e.cand_lo < 0 || (c >= e.cand_lo && c <= e.cand_hi));
        if (consistent) pset |= positions_of(e.pstate[k]);
      end

      if (verbose > 2 && (n % 50) == 0)
        $display("note: crossing %0d bunch %0d..%0d filled %0d%0d positions %h", n, blo, bhi, may_empty, may_filled, pset);
      if (e.valid_from < 0 || n < e.valid_from - 1) begin
        e_tag[n % RING] = -1;
        return;
      end

      processing_configs(n, cfgs, mixed);
      if (mixed) begin
        e_tag[n % RING] = n;
        for (int t = 0; t < TOWERS; t++) e_known[n % RING][t] = 0;
      end else begin
        compute_et(n, cfgs, pset);
      end
      if (n - 1 >= e.valid_from) check_frame(n - 1, cut);
      if (n >= e.valid_from) begin
        int index = 0;
        foreach (epochs[i]) if (epochs[i] == e) index = i;
        apply_updates(n, pset, cut < cap + (LATENCY + 2) * BC_PS, index);
      end
    endfunction

    // called at every bc_clk edge k
    function void tick(int k);
      int n = k - DEFER;
      if (n < 5) return;
      process(n);
      processed    = n;
      processed_ps = longint'(n) * BC_PS;
      refresh_materialize();
      while (pending_reads.size() > 0 && pending_reads[0].t_end + 2 * BC_PS < processed_ps) begin
        ahb_op op = pending_reads.pop_front();
        check_read(op);
      end
    endfunction

    // what the bench knows of the tables now, for read-backs it plans
    function bit avg_known(int lane, int w);
      value_set s = avg[lane][w].latest();
      return !s.any && s.values.size() == 1;
    endfunction

  endclass

  // The memory models report here, since they sit inside the design. Their
  // checks count from the point the bench sets (once both resets have acted).
  int memory_errors = 0;
  bit memory_check_on = 0;
  int open_row_reads = 0;

  function automatic void memory_fail(string msg);
    memory_errors++;
    if (memory_errors <= 40) $display("BENCH FAIL %0t: %s", $realtime, msg);
  endfunction

  // One random stream for each memory model, so that what the models draw
  // never moves the bench's own stream: splitmix64, seeded from the test's
  // +seed and the instance. The instance key starts at the lane or train
  // name, which the RTL and the netlists share; escapes and spaces are
  // dropped.
  function automatic longint unsigned stream_mix(longint unsigned z);
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic string instance_key(string path);
    string key = "";
    int from = 0;
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_lane[" || path.substr(i, i + 6) == "u_train") begin
        from = i;
        break;
      end
    end
    for (int i = from; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ") key = {key, string'(path[i])};
    return key;
  endfunction

  function automatic longint unsigned stream_seed(string path);
    int seed = 1;
    string key = instance_key(path);
    longint unsigned h = 64'hCBF2_9CE4_8422_2325;
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < key.len(); i++) h = (h ^ longint'(key[i])) * 64'h0000_0100_0000_01B3;
    return stream_mix(h ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15));
  endfunction

endpackage
