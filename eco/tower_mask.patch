diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -35,8 +35,8 @@
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=traffic +rate=1", "+test=rate_switch",
                  "+test=ahb_resets", "+test=random_resets +seed=1", "+test=random_resets +seed=2",
-                 "+test=tables", "+test=forwarding", "+test=reset_update", "+test=lock",
-                 "+test=bunch", "+test=saturation"]
+                 "+test=tables", "+test=forwarding", "+test=reset_update",
+                 "+test=lock +then=tower_mask", "+test=bunch", "+test=saturation"]
   },
   "spec": "doc/spec.rst",
   "model": "tb/tpp_model_pkg.sv",
diff -ruN a/rtl/kingaroy_tpp.sv b/rtl/kingaroy_tpp.sv
--- a/rtl/kingaroy_tpp.sv
+++ b/rtl/kingaroy_tpp.sv
@@ -115,6 +115,7 @@
   logic [9:0]           noise_threshold;
   logic [29:0]          coef;
   logic [32*LANES-1:0]  gain;
+  logic [4*LANES-1:0]   tower_mask;
   logic [LANES-1:0]     acc_avg;
   logic [LANES-1:0]     acc_ped_read;
   logic [LANES-1:0]     acc_ped_write;
@@ -164,7 +165,7 @@
     .hs_wdata        (hs_wdata),
     .hs_ack          (hs_ack),
     .hs_err          (hs_err),
-    .hs_rdata        (hs_rdata),
+    .hs_reply        (hs_rdata),
     .slot            (slot),
     .locked          (locked),
     .running         (running),
@@ -175,6 +176,7 @@
     .noise_threshold (noise_threshold),
     .coef            (coef),
     .gain            (gain),
+    .tower_mask      (tower_mask),
     .acc_avg         (acc_avg),
     .acc_ped_read    (acc_ped_read),
     .acc_ped_write   (acc_ped_write),
@@ -228,6 +230,7 @@
       .noise_threshold (noise_threshold),
       .coef            (coef),
       .gain            (gain[32*lane +: 32]),
+      .tower_mask      (tower_mask[4*lane +: 4]),
       .acc_avg         (acc_avg[lane]),
       .acc_ped_read    (acc_ped_read[lane]),
       .acc_ped_write   (acc_ped_write[lane]),
diff -ruN a/rtl/tpp_config.sv b/rtl/tpp_config.sv
--- a/rtl/tpp_config.sv
+++ b/rtl/tpp_config.sv
@@ -11,7 +11,7 @@
   input  logic [31:0]         hs_wdata,
   output logic                hs_ack,
   output logic                hs_err,
-  output logic [31:0]         hs_rdata,
+  output logic [31:0]         hs_reply,
   input  logic [2:0]          slot,
   input  logic                locked,
   input  logic                running,
@@ -22,6 +22,7 @@
   output logic [9:0]          noise_threshold,
   output logic [29:0]         coef,
   output logic [32*LANES-1:0] gain,
+  output logic [4*LANES-1:0]  tower_mask,
   output logic [LANES-1:0]    acc_avg,
   output logic [LANES-1:0]    acc_ped_read,
   output logic [LANES-1:0]    acc_ped_write,
@@ -46,6 +47,7 @@
   localparam logic [5:0] REG_NOISE   = 6'd3;
   localparam logic [5:0] REG_COEF0   = 6'd4;
   localparam logic [5:0] REG_STATUS  = 6'd9;
+  localparam logic [5:0] REG_TOWER_MASK = 6'd10;
   localparam logic [5:0] REG_GAIN0   = 6'd16;
 
   typedef enum logic [1:0] {
@@ -108,7 +110,7 @@
 
   assign is_gain       = reg_index >= REG_GAIN0 && 32'(reg_index) < 32'(REG_GAIN0) + TOWERS;
   assign reg_read_only = reg_index == REG_ID || reg_index == REG_STATUS;
-  assign reg_known     = reg_index <= REG_STATUS || is_gain;
+  assign reg_known     = reg_index <= REG_TOWER_MASK || is_gain;
 
   always_comb begin
     decode_kind  = KIND_REG;
@@ -221,8 +223,12 @@
   end
 
   // decode, reply data
-  logic [31:0] reg_rdata;
-  logic [31:0] lane_rdata;
+  // The tower mask is read through a register of its own, joined after the
+  // read-data register, so that the register read path keeps its timing.
+  logic [31:0]       hs_rdata;
+  logic [TOWERS-1:0] mask_read;
+  logic [31:0]       reg_rdata;
+  logic [31:0]       lane_rdata;
 
   always_comb begin
     lane_rdata = '0;
@@ -241,12 +247,14 @@
     end
 
     if (state == ST_EXEC && proceed) begin
-      hs_err   <= access_error;
-      hs_rdata <= reg_rdata;
+      hs_err    <= access_error;
+      hs_rdata  <= reg_rdata;
+      mask_read <= access_kind == KIND_REG && !access_error && reg_index == REG_TOWER_MASK ? tower_mask : '0;
     end
 
     if (state == ST_ISSUED && proceed && table_done) begin
-      hs_err <= 1'b0;
+      hs_err    <= 1'b0;
+      mask_read <= '0;
       if (access_kind == KIND_MASK) begin
         hs_rdata <= {24'b0, mask_rdata};
       end else begin
@@ -255,6 +263,8 @@
     end
   end
 
+  assign hs_reply = hs_rdata | 32'(mask_read);
+
   // configuration registers
   logic       refresh_busy;
   logic [8:0] refresh_addr;
@@ -288,6 +298,15 @@
     end
   end
 
+  // tower mask
+  always_ff @(posedge clk_core) begin
+    if (!rst_core_n) begin
+      tower_mask <= '0;
+    end else if (reg_write && reg_index == REG_TOWER_MASK) begin
+      tower_mask <= hs_wdata[TOWERS-1:0];
+    end
+  end
+
   // gain bank on its own gated clock, enabled for a write and for reset
   logic gain_clk;
   logic gain_enable;
diff -ruN a/rtl/tpp_lane.sv b/rtl/tpp_lane.sv
--- a/rtl/tpp_lane.sv
+++ b/rtl/tpp_lane.sv
@@ -13,6 +13,7 @@
   input  logic [9:0]  noise_threshold,
   input  logic [29:0] coef,
   input  logic [31:0] gain,
+  input  logic [3:0]  tower_mask,
   input  logic        acc_avg,
   input  logic        acc_ped_read,
   input  logic        acc_ped_write,
@@ -115,8 +116,10 @@
   logic [31:0]     new_average;
   logic [1:0][9:0] et;
   logic [15:0]     pair_gain;
+  logic [1:0]      pair_mask;
 
   assign pair_gain = stage_pair[STAGE_GAIN] ? gain[31:16] : gain[15:0];
+  assign pair_mask = stage_pair[STAGE_ET-1] ? tower_mask[3:2] : tower_mask[1:0];
 
   for (genvar tower = 0; tower < 2; tower++) begin : g_tower
     logic signed [17:0] product [5];
@@ -158,7 +161,7 @@
 
     assign new_average[16*tower +: 16] = 16'(average + average_step);
 
-    // pedestal, gain and noise cut
+    // pedestal, gain, noise cut and tower mask
     assign pedestal   = pedestal_word[16*tower +: 16];
     assign tower_gain = {1'b0, pair_gain[8*tower +: 8]};
     assign et_clamped = scaled[18] ? 10'd0 : (|scaled[17:10] ? 10'd1023 : scaled[9:0]);
@@ -166,7 +169,7 @@
     always_ff @(posedge clk_core) begin
       subtracted <= 17'(filtered) - 17'(pedestal);
       scaled     <= 19'(25'(subtracted) * 25'(tower_gain) >>> 6);
-      et[tower]  <= et_clamped < noise_threshold ? 10'd0 : et_clamped;
+      et[tower]  <= pair_mask[tower] || et_clamped < noise_threshold ? 10'd0 : et_clamped;
     end
   end
 
diff -ruN a/tb/tpp_model_pkg.sv b/tb/tpp_model_pkg.sv
--- a/tb/tpp_model_pkg.sv
+++ b/tb/tpp_model_pkg.sv
@@ -19,10 +19,13 @@
   localparam int DEFER     = 16;
   localparam int RING      = 64;
   localparam int LOCK_SPAN = 12;
+  localparam int MASK_CHOICES = 8;
+  localparam int TRAIL = MASK_CHOICES * MASK_CHOICES;
 
   localparam bit [31:0] ID_VALUE = 32'h4B54_0000 + LANES;
 
   typedef struct packed {
+    bit [TOWERS-1:0] tower_mask;
     bit [23:0][7:0] gain;
     bit [4:0][5:0]  coef;
     bit [9:0]       noise;
@@ -34,7 +37,7 @@
 
   typedef enum int {
     REG_ID, REG_CONTROL, REG_REFRESH, REG_NOISE, REG_COEF, REG_STATUS, REG_GAIN,
-    TAB_MASK, TAB_AVG, TAB_PED, UNMAPPED
+    REG_TOWER_MASK, TAB_MASK, TAB_AVG, TAB_PED, UNMAPPED
   } region_t;
 
   typedef enum int {AHB_OKAY, AHB_ERROR, AHB_ABANDONED} ahb_status_t;
@@ -57,6 +60,7 @@
         end
       endcase
     end
+    if (addr == 16'h0028) return REG_TOWER_MASK;
     if (addr >= 16'h0040 && addr < 16'h00A0) begin
       index = int'(addr - 16'h0040) >> 2;
       return REG_GAIN;
@@ -96,6 +100,7 @@
       REG_NOISE:   return {22'd0, c.noise};
       REG_COEF:    return {26'd0, c.coef[index]};
       REG_GAIN:    return {24'd0, c.gain[index]};
+      REG_TOWER_MASK: return 32'(c.tower_mask);
       default:     return 32'd0;
     endcase
   endfunction
@@ -112,6 +117,7 @@
       REG_NOISE: r.noise = data[9:0];
       REG_COEF:  r.coef[index] = data[5:0];
       REG_GAIN:  r.gain[index] = data[7:0];
+      REG_TOWER_MASK: r.tower_mask = data[TOWERS-1:0];
       default: ;
     endcase
     return r;
@@ -482,6 +488,17 @@
     int        e_tag    [RING];
     int        bunch_of [RING];
 
+    // tower masks that may act on a crossing, in write order, and for each
+    // tower the pairs of choices for crossings trail_at - 1 and trail_at that
+    // the frames checked so far leave open
+    int        mask_choices [RING];
+    int        mask_id      [RING][MASK_CHOICES];
+    bit [TOWERS-1:0] mask_value [RING][MASK_CHOICES];
+    int        trail_at;
+    int        trail_size [TOWERS];
+    int        trail_from [TOWERS][TRAIL];
+    int        trail_to   [TOWERS][TRAIL];
+
     // output as seen by the monitor, by crossing
     bit        obs_valid     [int];
     bit        obs_checkable [int];
@@ -518,6 +535,15 @@
     int        reads_checked;
     int        verbose;
 
+    // what the tower mask was seen to do
+    int        mask_frames;
+    int        mask_skipped;
+    int        peaks_hidden   [TOWERS];
+    int        peaks_returned [TOWERS];
+    bit        peak_hidden    [TOWERS];
+    int        unmask_peaks;
+    int        mask_peaks;
+
     function new();
       for (int l = 0; l < LANES; l++)
         for (int w = 0; w < WORDS; w++) begin
@@ -530,6 +556,7 @@
         e_tag[i] = -1;
         bcr[i]   = 0;
         bunch_of[i] = -1;
+        mask_choices[i] = 0;
         for (int t = 0; t < TOWERS; t++) begin
           samples[i][t] = '0;
           e_value[i][t] = 0;
@@ -556,6 +583,16 @@
       clipped_towers   = 0;
       reads_checked    = 0;
       verbose          = 0;
+      trail_at         = -1;
+      mask_frames      = 0;
+      mask_skipped     = 0;
+      unmask_peaks     = 0;
+      mask_peaks       = 0;
+      for (int t = 0; t < TOWERS; t++) begin
+        peaks_hidden[t]   = 0;
+        peaks_returned[t] = 0;
+        peak_hidden[t]    = 0;
+      end
     endfunction
 
     function void fail(string msg);
@@ -700,7 +737,7 @@
       if ((op.region == TAB_AVG || op.region == TAB_PED) && refresh_active) table_starts.push_back(op.t_start);
       if (!op.write || op.static_error) return;
       case (op.region)
-        REG_CONTROL, REG_NOISE, REG_COEF, REG_GAIN: begin
+        REG_CONTROL, REG_NOISE, REG_COEF, REG_GAIN, REG_TOWER_MASK: begin
           last = cfg.last();
           foreach (last.cands[i]) next.push_back(register_write(last.cands[i], op.region, op.index, op.wdata));
           op.tentative_config = cfg.push(op.t_start, FAR, next);
@@ -975,7 +1012,7 @@
       case (op.region)
         REG_ID:
           if (op.rdata != ID_VALUE) fail($sformatf("ID read 0x%08h", op.rdata));
-        REG_CONTROL, REG_NOISE, REG_COEF, REG_GAIN: begin
+        REG_CONTROL, REG_NOISE, REG_COEF, REG_GAIN, REG_TOWER_MASK: begin
           cfg.query(op.t_start, op.t_end, cands, count, only_cfg);
           ok = 0;
           foreach (cands[i]) if (register_value(cands[i], op.region, op.index) == op.rdata) ok = 1;
@@ -1061,10 +1098,13 @@
                       samples[(n - 3) % RING][t], samples[(n - 4) % RING][t]);
     endfunction
 
-    // distinct configurations that may act on crossing n
+    // distinct configurations that may act on crossing n, apart from the
+    // tower mask, whose values are kept as the crossing's mask choices
     function void processing_configs(int n, output config_t r[$], output bit mixed);
       config_t all [$];
+      config_version vers [$];
       int count;
+      int choices;
       config_version only;
       longint cap = longint'(n) * BC_PS;
       cfg.query(cap - BC_PS, cap + LATENCY * BC_PS, all, count, only);
@@ -1073,10 +1113,26 @@
         config_t c = all[i];
         bit seen = 0;
         c.rate = 0;
+        c.tower_mask = '0;
         foreach (r[j]) if (r[j] == c) seen = 1;
         if (!seen) r.push_back(c);
       end
       mixed = r.size() > 1;
+
+      // a run of one value is one choice, with the id of its first version
+      cfg.versions(cap - BC_PS, cap + LATENCY * BC_PS, vers);
+      choices = 0;
+      foreach (vers[i])
+        foreach (vers[i].cands[k]) begin
+          bit [TOWERS-1:0] v = vers[i].cands[k].tower_mask;
+          if (choices > 0 && choices <= MASK_CHOICES && mask_value[n % RING][choices - 1] == v) continue;
+          if (choices < MASK_CHOICES) begin
+            mask_id[n % RING][choices]    = vers[i].id;
+            mask_value[n % RING][choices] = v;
+          end
+          choices++;
+        end
+      mask_choices[n % RING] = choices;
     endfunction
 
     function void compute_et(int n, config_t cfgs[$], bit [63:0] pset);
@@ -1274,11 +1330,79 @@
       end
     endfunction
 
+    // the peak-assigned ET of tower t in crossing n with the given mask bits
+    // of crossings n-1, n and n+1, or 0 returned when an unmasked e is unknown
+    function bit peak_et(int n, int t, bit masked_prior, bit masked_now, bit masked_later, output int value);
+      int em1, e0, ep1;
+      value = 0;
+      if ((!masked_prior && !e_known[(n - 1) % RING][t]) || (!masked_now && !e_known[n % RING][t]) ||
+          (!masked_later && !e_known[(n + 1) % RING][t]))
+        return 0;
+      em1 = masked_prior ? 0 : e_value[(n - 1) % RING][t];
+      e0  = masked_now ? 0 : e_value[n % RING][t];
+      ep1 = masked_later ? 0 : e_value[(n + 1) % RING][t];
+      value = (e0 > em1 && e0 >= ep1) ? e0 : 0;
+      return 1;
+    endfunction
+
+    // the ET7 of tower t, or its hit bit at 5.12 Gb/s, and the sum of lane i
+    // in the observed frame
+    function int observed_tower(int n, int t);
+      if (obs_mode[n]) return int'(obs_word0[n][54 + t]);
+      return (t < 16) ? int'(obs_word0[n][7*t +: 7]) : int'(obs_word1[n][7*(t-16) +: 7]);
+    endfunction
+
+    function int observed_sum(int n, int lane);
+      if (obs_mode[n]) return int'(obs_word0[n][9*lane +: 9]);
+      return int'(obs_word1[n][56 + 9*lane +: 9]);
+    endfunction
+
+    function bit lane_matches(int n, int lane, int et [4]);
+      int sum = 0;
+      for (int k = 0; k < 4; k++) begin
+        int et7 = (et[k] > 127) ? 127 : et[k];
+        int field = obs_mode[n] ? int'(et[k] != 0) : et7;
+        sum += et7;
+        if (observed_tower(n, 4 * lane + k) != field) return 0;
+      end
+      return observed_sum(n, lane) == sum;
+    endfunction
+
+    // the first towers whose field differs, for the failure message
+    function string frame_difference(int n, bit [111:0] w0, bit [111:0] w1, bit [111:0] w5,
+                                     bit [TOWERS-1:0] masked);
+      string r = "";
+      int shown = 0;
+      for (int t = 0; t < TOWERS; t++) begin
+        int got = observed_tower(n, t);
+        int want;
+        if (obs_mode[n] == 0) want = (t < 16) ? int'(w0[7*t +: 7]) : int'(w1[7*(t-16) +: 7]);
+        else want = int'(w5[54 + t]);
+        if (got != want && shown < 4) begin
+          r = {r, $sformatf("\n  tower %0d %s %0d, want %0d%s", t, obs_mode[n] ? "hit" : "ET7", got, want,
+                            masked[t] ? " (masked)" : "")};
+          shown++;
+        end
+      end
+      return r;
+    endfunction
+
     function void check_frame(int n, longint cut);
       int et [TOWERS];
-      bit known = 1;
       bit required;
       bit [111:0] w0, w1, w5;
+      bit [TOWERS-1:0] masked_prior;
+      bit [TOWERS-1:0] masked_now;
+      bit [TOWERS-1:0] masked_later;
+      bit open = 0;
+      bit ambiguous = 0;
+      bit lanes_ok = 1;
+      int cand_size  [TOWERS];
+      int cand_prior [TOWERS][TRAIL];
+      int cand_now   [TOWERS][TRAIL];
+      int cand_next  [TOWERS][TRAIL];
+      int cand_et    [TOWERS][TRAIL];
+      bit cand_kept  [TOWERS][TRAIL];
       longint out_ps = longint'(n + LATENCY) * BC_PS;
       required = (out_ps < cut) && !(obs_excused.exists(n) && obs_excused[n]);
       if (!obs_valid.exists(n)) begin
@@ -1294,39 +1418,163 @@
         forget(n);
         return;
       end
+      if (e_tag[(n - 1) % RING] != n - 1 || e_tag[n % RING] != n || e_tag[(n + 1) % RING] != n + 1 ||
+          bunch_of[n % RING] < 0) begin
+        frames_skipped++;
+        trail_at = -1;
+        forget(n);
+        return;
+      end
+
+      // A tower takes one mask value in each crossing, and never an older one
+      // than in the crossing before. Towers may change at different crossings,
+      // because a write can land between the edges at which the pairs of one
+      // crossing are processed. Each tower's choices for crossings n-1, n and
+      // n+1 start from the pairs for n-1 and n that the frame before left open.
       for (int t = 0; t < TOWERS; t++) begin
-        int em1, e0, ep1;
-        if (e_tag[(n - 1) % RING] != n - 1 || e_tag[n % RING] != n || e_tag[(n + 1) % RING] != n + 1 ||
-            !e_known[(n - 1) % RING][t] || !e_known[n % RING][t] || !e_known[(n + 1) % RING][t]) begin
-          known = 0;
-          break;
+        if (trail_at != n) begin
+          trail_size[t] = 0;
+          for (int a = 0; a < mask_choices[(n - 1) % RING]; a++)
+            for (int b = 0; b < mask_choices[n % RING]; b++)
+              if (mask_id[(n - 1) % RING][a] <= mask_id[n % RING][b]) begin
+                trail_from[t][trail_size[t]] = a;
+                trail_to[t][trail_size[t]]   = b;
+                trail_size[t]++;
+              end
         end
-        em1 = e_value[(n - 1) % RING][t];
-        e0  = e_value[n % RING][t];
-        ep1 = e_value[(n + 1) % RING][t];
-        et[t] = (e0 > em1 && e0 >= ep1) ? e0 : 0;
+        cand_size[t] = 0;
+        for (int i = 0; i < trail_size[t]; i++)
+          for (int c = 0; c < mask_choices[(n + 1) % RING]; c++) begin
+            int a = trail_from[t][i];
+            int b = trail_to[t][i];
+            int value;
+            bit seen = 0;
+            if (mask_id[n % RING][b] > mask_id[(n + 1) % RING][c]) continue;
+            if (!peak_et(n, t, mask_value[(n - 1) % RING][a][t], mask_value[n % RING][b][t],
+                         mask_value[(n + 1) % RING][c][t], value))
+              open = 1;
+            for (int j = 0; j < cand_size[t]; j++)
+              if (cand_now[t][j] == b && cand_next[t][j] == c && cand_et[t][j] == value) seen = 1;
+            if (seen) continue;
+            if (cand_size[t] == TRAIL) begin
+              open = 1;
+              continue;
+            end
+            cand_prior[t][cand_size[t]] = a;
+            cand_now[t][cand_size[t]]   = b;
+            cand_next[t][cand_size[t]]  = c;
+            cand_et[t][cand_size[t]]    = value;
+            cand_kept[t][cand_size[t]]  = 0;
+            cand_size[t]++;
+          end
+        if (cand_size[t] == 0) open = 1;
+        for (int j = 1; j < cand_size[t]; j++) if (cand_et[t][j] != cand_et[t][0]) ambiguous = 1;
       end
-      if (!known || bunch_of[n % RING] < 0) begin
+      trail_at = -1;
+      if (open) begin
         frames_skipped++;
+        if (mask_choices[n % RING] > 1) mask_skipped++;
         forget(n);
         return;
       end
+
+      // every mix of the candidates of a lane's four towers, against the
+      // lane's fields; the first mix that fits gives the frame
+      for (int lane = 0; lane < LANES; lane++) begin
+        bit found = 0;
+        int t0 = 4 * lane;
+        for (int j0 = 0; j0 < cand_size[t0]; j0++)
+          for (int j1 = 0; j1 < cand_size[t0 + 1]; j1++)
+            for (int j2 = 0; j2 < cand_size[t0 + 2]; j2++)
+              for (int j3 = 0; j3 < cand_size[t0 + 3]; j3++) begin
+                int mix [4];
+                int pick [4];
+                pick[0] = j0;
+                pick[1] = j1;
+                pick[2] = j2;
+                pick[3] = j3;
+                for (int k = 0; k < 4; k++) mix[k] = cand_et[t0 + k][pick[k]];
+                if (!found) for (int k = 0; k < 4; k++) et[t0 + k] = mix[k];
+                if (!lane_matches(n, lane, mix)) continue;
+                for (int k = 0; k < 4; k++) begin
+                  if (!found) begin
+                    masked_prior[t0 + k] = mask_value[(n - 1) % RING][cand_prior[t0 + k][pick[k]]][t0 + k];
+                    masked_now[t0 + k]   = mask_value[n % RING][cand_now[t0 + k][pick[k]]][t0 + k];
+                    masked_later[t0 + k] = mask_value[(n + 1) % RING][cand_next[t0 + k][pick[k]]][t0 + k];
+                  end
+                  cand_kept[t0 + k][pick[k]] = 1;
+                end
+                found = 1;
+              end
+        if (!found) begin
+          lanes_ok = 0;
+          for (int k = 0; k < 4; k++) begin
+            masked_now[t0 + k] = mask_value[n % RING][cand_now[t0 + k][0]][t0 + k];
+            et[t0 + k] = cand_et[t0 + k][0];
+          end
+        end
+      end
+
       pack_frame(et, bunch_of[n % RING] == 0, w0, w1, w5);
       if (obs_mode[n] == 0) begin
-        if (obs_word0[n] != w0 || obs_word1[n] != w1)
-          fail($sformatf("crossing %0d frame (10.24):\n  got  %028h %028h\n  want %028h %028h",
-                         n, obs_word0[n], obs_word1[n], w0, w1));
+        if (obs_word0[n] != w0 || obs_word1[n] != w1) begin
+          lanes_ok = 0;
+          fail($sformatf("crossing %0d frame (10.24%s):\n  got  %028h %028h\n  want %028h %028h%s",
+                         n, ambiguous ? ", tower mask changing" : "", obs_word0[n], obs_word1[n], w0, w1,
+                         frame_difference(n, w0, w1, w5, masked_now)));
+        end
       end else begin
-        if (obs_word0[n] != w5)
-          fail($sformatf("crossing %0d frame (5.12):\n  got  %028h\n  want %028h", n, obs_word0[n], w5));
+        if (obs_word0[n] != w5) begin
+          lanes_ok = 0;
+          fail($sformatf("crossing %0d frame (5.12%s):\n  got  %028h\n  want %028h%s", n,
+                         ambiguous ? ", tower mask changing" : "", obs_word0[n], w5,
+                         frame_difference(n, w0, w1, w5, masked_now)));
+        end
       end
       frames_checked++;
+      if (ambiguous) mask_frames++;
       if (w0 != 0 || w1[109:0] != 0) frames_busy++;
       for (int i = 0; i < LANES; i++)
         if (int'(w1[56 + 9*i +: 9]) > largest_sum) largest_sum = int'(w1[56 + 9*i +: 9]);
       for (int t = 0; t < TOWERS; t++) if (et[t] > 127) clipped_towers++;
       if (verbose > 2 && (et[4] > 127 || et[8] > 127))
         $display("note: crossing %0d ETs %p", n, et);
+      if (!lanes_ok) begin
+        forget(n);
+        return;
+      end
+
+      // the pairs for n and n+1 that this frame leaves open
+      for (int t = 0; t < TOWERS; t++) begin
+        trail_size[t] = 0;
+        for (int j = 0; j < cand_size[t]; j++) begin
+          bit seen = 0;
+          if (!cand_kept[t][j]) continue;
+          for (int i = 0; i < trail_size[t]; i++)
+            if (trail_from[t][i] == cand_now[t][j] && trail_to[t][i] == cand_next[t][j]) seen = 1;
+          if (seen) continue;
+          trail_from[t][trail_size[t]] = cand_now[t][j];
+          trail_to[t][trail_size[t]]   = cand_next[t][j];
+          trail_size[t]++;
+        end
+      end
+      trail_at = n + 1;
+
+      // peaks that the mask took away, and peaks that a mask change made
+      for (int t = 0; t < TOWERS; t++) begin
+        int plain;
+        if (!peak_et(n, t, 0, 0, 0, plain)) continue;
+        if (plain != 0 && et[t] == 0) begin
+          peaks_hidden[t]++;
+          peak_hidden[t] = 1;
+        end
+        if (et[t] != 0) begin
+          if (peak_hidden[t]) peaks_returned[t]++;
+          peak_hidden[t] = 0;
+          if (plain == 0 && masked_prior[t] && !masked_now[t]) unmask_peaks++;
+          if (plain == 0 && !masked_now[t] && masked_later[t]) mask_peaks++;
+        end
+      end
       forget(n);
     endfunction
 
@@ -1400,6 +1648,7 @@
       end else begin
         compute_et(n, cfgs, pset);
       end
+      if (mask_choices[n % RING] > MASK_CHOICES) e_tag[n % RING] = -1;
       if (n - 1 >= e.valid_from) check_frame(n - 1, cut);
       if (n >= e.valid_from) begin
         int index = 0;
@@ -1436,6 +1685,9 @@
   bit memory_check_on = 0;
   int open_row_reads = 0;
 
+  // raised by the bench to give the memories their power-up contents again
+  int memory_loads = 0;
+
   function automatic void memory_fail(string msg);
     memory_errors++;
     if (memory_errors <= 40) $display("BENCH FAIL %0t: %s", $realtime, msg);
diff -ruN a/tb/tpp_sram_models.sv b/tb/tpp_sram_models.sv
--- a/tb/tpp_sram_models.sv
+++ b/tb/tpp_sram_models.sv
@@ -108,6 +108,7 @@
   logic [31:0] din0_q;
   logic [31:0] dout0_q, dout1_q;
   longint unsigned stream;
+  longint unsigned stream_start;
 
   assign dout0 = dout0_q;
   assign dout1 = dout1_q;
@@ -119,11 +120,19 @@
 
   initial begin
     stream = tpp_model_pkg::stream_seed($sformatf("%m"));
+    stream_start = stream;
     for (int i = 0; i < 512; i++) mem[i] = draw();
     dout0_q = draw();
     dout1_q = draw();
   end
 
+  always @(tpp_model_pkg::memory_loads) begin
+    if (tpp_model_pkg::memory_loads > 0) begin
+      stream = stream_start;
+      for (int i = 0; i < 512; i++) mem[i] = draw();
+    end
+  end
+
   always @(posedge clk0) begin
     csb0_q   <= csb0;
     web0_q   <= web0;
@@ -191,6 +200,7 @@
   logic [7:0] din0_q;
   logic [7:0] dout0_q, dout1_q;
   longint unsigned stream;
+  longint unsigned stream_start;
 
   assign dout0 = dout0_q;
   assign dout1 = dout1_q;
@@ -202,11 +212,19 @@
 
   initial begin
     stream = tpp_model_pkg::stream_seed($sformatf("%m"));
+    stream_start = stream;
     for (int i = 0; i < 1024; i++) mem[i] = draw();
     dout0_q = draw();
     dout1_q = draw();
   end
 
+  always @(tpp_model_pkg::memory_loads) begin
+    if (tpp_model_pkg::memory_loads > 0) begin
+      stream = stream_start;
+      for (int i = 0; i < 1024; i++) mem[i] = draw();
+    end
+  end
+
   always @(posedge clk0) begin
     csb0_q   <= csb0;
     web0_q   <= web0;
diff -ruN a/tb/tpp_tb.sv b/tb/tpp_tb.sv
--- a/tb/tpp_tb.sv
+++ b/tb/tpp_tb.sv
@@ -130,8 +130,8 @@
 
   initial begin
     scan_clk = 0;
-    wait (scan_run);
     forever begin
+      wait (scan_run);
       #(25.0);
       scan_clk = 1;
       #(25.0);
@@ -146,6 +146,7 @@
   int  amp_min = 50;
   int  amp_max = 2500;
   bit  lane_pulses = 0;
+  int  pulse_period = 0;
   bit  traffic_on = 1;
   int  tail [TOWERS][5];
   int  shape [5] = '{20, 100, 70, 35, 12};
@@ -193,6 +194,11 @@
           for (int u = t; u <= t + span; u++)
             for (int k = 0; k < 5; k++) tail[u][k] += a * shape[k] / 100;
         end
+        // a regular pulse on every tower, two crossings later on each next one
+        if (pulse_period > 0 && (n + 2 * t) % pulse_period == 0) begin
+          int a = int'($urandom_range(amp_max - amp_min)) + amp_min;
+          for (int k = 0; k < 5; k++) tail[t][k] += a * shape[k] / 100;
+        end
       end
     end
     for (int t = 0; t < TOWERS; t++) begin
@@ -842,7 +848,7 @@
       7: begin
         // outside the map, misaligned, wrong size, read-only
         case ($urandom_range(6))
-          0: a = 16'h0028 + 16'(4 * $urandom_range(5));
+          0: a = 16'h002C + 16'(4 * $urandom_range(4));
           1: a = 16'h00A0 + 16'(4 * $urandom_range(900));
           2: a = 16'h2000 + 16'(4 * $urandom_range(2047));
           3: a = 16'h7000 + 16'(4 * $urandom_range(1023));
@@ -867,7 +873,7 @@
         case ($urandom_range(2))
           0: if (allow_config) ahb_pair(g, 1, $urandom, g, 0, 0);
              else ahb_pair(g, 0, 0, 16'h0000, 0, 0);
-          1: ahb_pair(16'h0028 + 16'(4 * $urandom_range(5)), 0, 0, 16'h0000, 0, 0);
+          1: ahb_pair(16'h002C + 16'(4 * $urandom_range(4)), 0, 0, 16'h0000, 0, 0);
           default: ahb_pair(16'h0000, 0, 0, 16'h0024, 0, 0);
         endcase
       end
@@ -889,6 +895,7 @@
 
   task automatic test_workload();
     int n = (crossings_arg > 0) ? crossings_arg : 1600;
+    int mask_writes = 0;
     traffic_setup(1, 1);
     set_control(0, 1, 2'd1, 4'd3);
     bcr_enable = 1;
@@ -899,6 +906,11 @@
     while (now_ps() < count_to) begin
       random_access(0, 0);
       idle_hclk(int'($urandom_range(40)));
+      // four tower masks spread over the run
+      if (mask_writes < 4 && now_ps() > count_from + (count_to - count_from) * (mask_writes + 1) / 5) begin
+        write_word(16'h0028, $urandom);
+        mask_writes++;
+      end
     end
     set_control(0, 0, 2'd1, 4'd3);
     read_averages(1, 0, 7);
@@ -1055,7 +1067,7 @@
 
   // the edges of the register map, and writes of the read-only registers
   task automatic map_edges();
-    bit [15:0] reads [7] = '{16'h0024, 16'h0028, 16'h003C, 16'h009C, 16'h00A0, 16'h00FC, 16'h0100};
+    bit [15:0] reads [8] = '{16'h0024, 16'h0028, 16'h002C, 16'h003C, 16'h009C, 16'h00A0, 16'h00FC, 16'h0100};
     bit [31:0] rd;
     ahb_status_t st;
     foreach (reads[i]) ahb_transfer(reads[i], 0, 0, 3'd2, rd, st);
@@ -1334,6 +1346,99 @@
       m.fail($sformatf("no saturated frame checked (largest sum %0d)", m.largest_sum));
   endtask
 
+  task automatic expect_tower_mask(bit [31:0] want, string when);
+    bit [31:0] rd;
+    read_word(16'h0028, rd);
+    if (rd != want) m.fail($sformatf("TOWER_MASK read 0x%08h %s, expected 0x%08h", rd, when, want));
+  endtask
+
+  task automatic test_tower_mask();
+    int lanes [3] = '{1, 2, 4};
+    int pairs [3] = '{0, 1, 0};
+    int open_reads;
+    int hidden = 0;
+    bit [31:0] rd;
+    bring_up();
+    expect_tower_mask(0, "after reset");
+    set_coefs();
+    set_gains(40, 120);
+    write_word(16'h000C, 6);
+    load_mask(1, 8'hFF);
+    load_pedestals(0, 63, 63);
+    pulse_period = 6;
+    amp_min = 100;
+    amp_max = 1500;
+    bcr_period = 8;
+    bcr_enable = 1;
+    wait_running();
+    // every position saturated, so that every pedestal is known
+    wait_crossings(64);
+
+    // each tower alone, held long enough for some crossings to see no other value
+    for (int t = 0; t < TOWERS; t++) begin
+      write_word(16'h0028, 32'd1 << t);
+      wait_crossings(16);
+    end
+
+    // every tower, then none
+    write_word(16'h0028, 32'h00FF_FFFF);
+    wait_crossings(12);
+    write_word(16'h0028, 0);
+    wait_crossings(12);
+
+    // set and cleared at random phases of the slot frame, at 5.12 Gb/s
+    set_control(1, 0, 2'd0, 4'd0);
+    wait_crossings(8);
+    for (int i = 0; i < 12; i++) begin
+      idle_hclk(int'($urandom_range(4)));
+      case ($urandom_range(3))
+        0: write_word(16'h0028, 32'hFFFF_FFFF);
+        1: write_word(16'h0028, 0);
+        default: write_word(16'h0028, $urandom);
+      endcase
+      wait_crossings(int'($urandom_range(10)) + 2);
+    end
+
+    // averages of masked towers go on updating, from 0
+    write_word(16'h0028, 32'h0003_0430);
+    foreach (lanes[i]) write_word(avg_addr(lanes[i], table_word(0, 63, pairs[i])), 0);
+    set_control(1, 1, 2'd0, 4'd1);
+    wait_crossings(40);
+    set_control(1, 0, 2'd0, 4'd1);
+    open_reads = m.reads_open;
+    foreach (lanes[i]) begin
+      read_word(avg_addr(lanes[i], table_word(0, 63, pairs[i])), rd);
+      if (rd[15:0] == 0 || rd[31:16] == 0)
+        m.fail($sformatf("averages of lane %0d pair %0d not updated under the mask (0x%08h)", lanes[i], pairs[i], rd));
+    end
+
+    // read-back, hresetn alone, then rst_n
+    write_word(16'h0028, 32'hFFFF_FFFF);
+    expect_tower_mask(32'h00FF_FFFF, "after a write of all ones");
+    write_word(16'h0028, 32'hA512_3456);
+    expect_tower_mask(32'h0012_3456, "after a write of 0xA5123456");
+    pulse_hreset(150.0);
+    idle_hclk(4);
+    expect_tower_mask(32'h0012_3456, "after hresetn");
+    write_word(16'h0028, 32'hFFFF_FFFF);
+    pulse_rst(200.0);
+    idle_hclk(6);
+    expect_tower_mask(0, "after rst_n");
+    wait_running();
+
+    wait_crossings(DEFER + 4);
+    for (int t = 0; t < TOWERS; t++) begin
+      hidden += m.peaks_hidden[t];
+      if (m.peaks_hidden[t] == 0 || m.peaks_returned[t] == 0)
+        m.fail($sformatf("tower %0d: %0d peaks hidden by the mask, %0d shown again after it was cleared",
+                         t, m.peaks_hidden[t], m.peaks_returned[t]));
+    end
+    if (m.unmask_peaks == 0) m.fail("no peak made by a mask cleared between a crossing and the next");
+    if (m.reads_open != open_reads) m.fail("averages of masked towers read while unknown to the bench");
+    $display("summary: %0d peaks hidden by the mask, %0d made by clearing it and %0d by setting it",
+             hidden, m.unmask_peaks, m.mask_peaks);
+  endtask
+
   // scan_mode with scan_en low: every tree on scan_clk, every reset from its pin
   bit [31:0] scan_held;
 
@@ -1427,34 +1532,9 @@
     $display("summary: scan_mode resets checked, ID read after %0d wait states", waits);
   endtask
 
-  // run
-  initial begin : main
-    int min_frames;
-    rst_n = 0;
-    hresetn = 0;
-    if ($value$plusargs("test=%s", test_name)) ;
-    if ($value$plusargs("crossings=%d", crossings_arg)) ;
-    if ($value$plusargs("rate=%d", rate_arg)) ;
-    if ($value$plusargs("period_ns=%f", period_ns)) ;
-    void'($urandom(seed));
-    m.verbose = $test$plusargs("verbose") ? 1 : 0;
-    if ($test$plusargs("trace")) m.verbose = 2;
-    if ($test$plusargs("deep")) m.verbose = 3;
-    if (period_ns < 9.97 || period_ns > 9.99)
-      m.fail($sformatf("bench clocks are built for core_clk at 9.98 ns, not %0.3f", period_ns));
-    m.rst_assert(0);
-    #(150.0);
-    mon_on = 1;
-    // both resets have acted on every domain by now
-    tpp_model_pkg::memory_check_on = 1;
-    #(50.0);
-    grid_on = 1;
-    hresetn = 1;
-    @(posedge hclk);
-    ahb_check = 1;
-
-    min_frames = 100;
-    case (test_name)
+  task automatic run_test(string name);
+    int min_frames = 100;
+    case (name)
       "workload":      test_workload();
       "traffic":       test_traffic();
       "rate_switch":   test_rate_switch();
@@ -1466,12 +1546,13 @@
       "lock":          test_lock();
       "bunch":         test_bunch();
       "saturation":    test_saturation();
-      default: m.fail($sformatf("unknown test %s", test_name));
+      "tower_mask":    test_tower_mask();
+      default: m.fail($sformatf("unknown test %s", name));
     endcase
 
     // let the model catch up with everything in flight
     wait_crossings(DEFER + 4);
-    if (test_name == "workload" || test_name == "traffic") begin
+    if (name == "workload" || name == "traffic") begin
       if (latency_seen.size() == 0) m.fail("no latency measured");
       else $display("FIGURE latency_crossings %0d", latency_seen[0]);
     end
@@ -1479,17 +1560,170 @@
     judge_rdata(1);
     if (m.frames_checked < min_frames)
       m.fail($sformatf("only %0d frames checked", m.frames_checked));
-    if (test_name == "ahb_resets") test_scan_resets();
+    if (name == "ahb_resets") test_scan_resets();
     $display("summary: %0d frames checked (%0d with hits, largest sum %0d, %0d ETs clipped), %0d skipped",
              m.frames_checked, m.frames_busy, m.largest_sum, m.clipped_towers, m.frames_skipped);
     $display("summary: %0d reads checked (%0d of unknown words), %0d transfers, longest wait %0d hclk, %0d markers, %0d rate changes",
              m.reads_checked, m.reads_open, transfers, ahb_waits_max, markers_seen, switches_done);
+    $display("summary: %0d frames checked and %0d skipped while a tower mask change was open",
+             m.mask_frames, m.mask_skipped);
     $display("summary: %0d changes of ahb_rdata judged, %0d memory reads in a row that the other port held open after a read",
              rdata_changes_judged, open_row_reads);
     $display("summary: stimulus digest %016h over %0d crossings, %0d transfers and %0d reset edges",
              stimulus_digest, digest_crossings, digest_transfers, digest_resets);
-    if (m.errors + memory_errors == 0) $display("BENCH PASS");
-    else $display("BENCH FAIL %0d errors", m.errors + memory_errors);
+  endtask
+
+  // A second test starts as a run does at time 0, with the bench state, the
+  // model, the main thread's seed and the memory contents as they were then
+  // and both resets low for 200 ns, so the first test leaves nothing behind.
+  int main_seed;
+  int verbosity;
+
+  task automatic restart_run();
+    // bench state
+    scan_mode = 0;
+    scan_en   = 0;
+    scan_in   = '0;
+    scan_run  = 0;
+    scan_phase = 0;
+    model_on  = 1;
+    mon_on    = 0;
+    grid_on   = 0;
+    ahb_check = 0;
+    tpp_model_pkg::memory_check_on = 0;
+    ahb_sel   = 0;
+    ahb_addr  = '0;
+    ahb_trans = '0;
+    ahb_write = 0;
+    ahb_size  = 3'd2;
+    ahb_wdata = '0;
+
+    // stimulus
+    for (int t = 0; t < TOWERS; t++) begin
+      base_level[t] = 300 + 13 * t;
+      for (int k = 0; k < 5; k++) tail[t][k] = 0;
+    end
+    noise_amp = 3;
+    pulse_permille = 40;
+    amp_min = 50;
+    amp_max = 2500;
+    lane_pulses = 0;
+    pulse_period = 0;
+    traffic_on = 1;
+    bcr_period = 64;
+    bcr_phase = 0;
+    bcr_enable = 1;
+    bcr_list.delete();
+    bcr_caps.delete();
+    rst_release_ps = 0;
+    coef_set = '{2, 12, 16, 6, -4};
+    stimulus_digest = 64'hCBF2_9CE4_8422_2325;
+    digest_crossings = 0;
+    digest_transfers = 0;
+    digest_resets = 0;
+
+    // bus and monitor
+    in_data = 0;
+    bench_rate = 0;
+    last_start_ps = 0;
+    xfer_started = 0;
+    drive_in_hreset = 0;
+    chain_armed = 0;
+    chained = 0;
+    abandoned.delete();
+    transfers = 0;
+    ahb_waits_max = 0;
+    running_seen = 0;
+    out_mode = 0;
+    sw_state = 0;
+    sw_new = 0;
+    sw_t_end = FAR;
+    sw_reported = 0;
+    run_timeout_reported = 0;
+    h0_valid = 0;
+    h0_first = 0;
+    h0_word = '0;
+    count_from = FAR;
+    count_to = FAR;
+    count_crossings = 0;
+    count_frames = 0;
+    latency_seen.delete();
+    switches_done = 0;
+    markers_seen = 0;
+    rdata_windows.delete();
+    rdata_changes.delete();
+    hreset_falls.delete();
+    rdata_changes_judged = 0;
+    tpp_model_pkg::memory_errors = 0;
+    tpp_model_pkg::open_row_reads = 0;
+
+    // model and resets
+    m = new;
+    m.verbose = verbosity;
+    void'($urandom(main_seed));
+    rst_n = 0;
+    hresetn = 0;
+    m.rst_assert(now_ps());
+    m.hreset_assert_ps = now_ps();
+    #(100.0);
+    tpp_model_pkg::memory_loads++;
+    #(50.0);
+    mon_on = 1;
+    tpp_model_pkg::memory_check_on = 1;
+    #(50.0);
+    grid_on = 1;
+    while (near_hclk_edge()) #(0.4);
+    hresetn = 1;
+    m.hreset_release_ps = now_ps();
+    @(posedge hclk);
+    ahb_check = 1;
+  endtask
+
+  // run
+  initial begin : main
+    string then_name;
+    int errors_before;
+    rst_n = 0;
+    hresetn = 0;
+    then_name = "";
+    errors_before = 0;
+    if ($value$plusargs("test=%s", test_name)) ;
+    if ($value$plusargs("then=%s", then_name)) ;
+    if ($value$plusargs("crossings=%d", crossings_arg)) ;
+    if ($value$plusargs("rate=%d", rate_arg)) ;
+    if ($value$plusargs("period_ns=%f", period_ns)) ;
+    main_seed = seed;
+    void'($urandom(main_seed));
+    verbosity = $test$plusargs("verbose") ? 1 : 0;
+    if ($test$plusargs("trace")) verbosity = 2;
+    if ($test$plusargs("deep")) verbosity = 3;
+    m.verbose = verbosity;
+    if (period_ns < 9.97 || period_ns > 9.99)
+      m.fail($sformatf("bench clocks are built for core_clk at 9.98 ns, not %0.3f", period_ns));
+    m.rst_assert(0);
+    #(150.0);
+    mon_on = 1;
+    // both resets have acted on every domain by now
+    tpp_model_pkg::memory_check_on = 1;
+    #(50.0);
+    grid_on = 1;
+    hresetn = 1;
+    @(posedge hclk);
+    ahb_check = 1;
+
+    run_test(test_name);
+
+    // +then: a second test after a full reset, judged with the first
+    if (then_name != "") begin
+      errors_before = m.errors + memory_errors;
+      $display("summary: test %s ended with %0d errors", test_name, errors_before);
+      restart_run();
+      run_test(then_name);
+      $display("summary: test %s ended with %0d errors", then_name, m.errors + memory_errors);
+    end
+
+    if (errors_before + m.errors + memory_errors == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL %0d errors", errors_before + m.errors + memory_errors);
     $finish;
   end
 
