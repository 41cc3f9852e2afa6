diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-21 11:13:04.611013405 +0000
+++ b/design.json	2026-12-21 11:13:04.638691688 +0000
@@ -49,7 +49,8 @@
       "+test=option3",
       "+test=page_valid",
       "+test=strobe",
-      "+test=regs"
+      "+test=regs",
+      "+test=errors"
     ],
     "timescale": "1ns/1fs"
   },
diff -ruN a/model/cmux_model.sv b/model/cmux_model.sv
--- a/model/cmux_model.sv	2026-12-21 11:13:04.599013406 +0000
+++ b/model/cmux_model.sv	2026-12-21 11:13:04.634425966 +0000
@@ -443,6 +443,89 @@
     endfunction
   endclass
 
+
+  // LANE_STATUS errors of one lane
+  // An error is kept with the output frame it belongs to and the window of core edges in which it
+  // is counted. A read returns the number of frames that hold an error counted at or after the
+  // lane's last clear and before the read's own edge, at most 255. Sure errors bound the read from
+  // below, possible ones only from above.
+  localparam int ERRORS_MAX = 255;
+
+  typedef struct {
+    longint frame;
+    longint t_lo;
+    longint t_hi;
+    bit sure;
+  } lane_error_t;
+
+  class cmux_error_counter;
+    lane_error_t errors [$];
+    longint clear_lo;
+    longint clear_hi;
+
+    function new();
+      clear_lo = 0;
+      clear_hi = 0;
+    endfunction
+
+    function void add(longint frame, longint t_lo, longint t_hi, bit sure);
+      lane_error_t e;
+      e.frame = frame;
+      e.t_lo = t_lo;
+      e.t_hi = t_hi;
+      e.sure = sure;
+      errors.push_back(e);
+    endfunction
+
+    // An ALARM write of the lane's bit, or a core reset, at an edge in [t_lo, t_hi]
+    function void clear(longint t_lo, longint t_hi);
+      for (int n = errors.size() - 1; n >= 0; n--) begin
+        if (errors[n].t_hi < t_lo) begin
+          errors.delete(n);
+        end
+      end
+      clear_lo = t_lo;
+      clear_hi = t_hi;
+    endfunction
+
+    // A core reset, which holds the count at zero and stops the timer from t on
+    function void reset(longint t);
+      errors.delete();
+      clear_lo = t;
+      clear_hi = t;
+    endfunction
+
+    // Frames counted by a read that samples at edge s_lo, or s_hi
+    function int lowest(longint s_lo);
+      longint frames [$];
+      foreach (errors[n]) begin
+        if (errors[n].sure && errors[n].t_lo >= clear_hi && errors[n].t_hi < s_lo) begin
+          add_frame(frames, errors[n].frame);
+        end
+      end
+      return (frames.size() > ERRORS_MAX) ? ERRORS_MAX : frames.size();
+    endfunction
+
+    function int highest(longint s_hi);
+      longint frames [$];
+      foreach (errors[n]) begin
+        if (errors[n].t_hi >= clear_lo && errors[n].t_lo < s_hi) begin
+          add_frame(frames, errors[n].frame);
+        end
+      end
+      return (frames.size() > ERRORS_MAX) ? ERRORS_MAX : frames.size();
+    endfunction
+
+    function void add_frame(ref longint frames [$], input longint frame);
+      foreach (frames[n]) begin
+        if (frames[n] == frame) begin
+          return;
+        end
+      end
+      frames.push_back(frame);
+    endfunction
+  endclass
+
   // Output frame built from lane frames
   // The model keeps each lane's contribution apart (lane_mask), so that a lane whose source frame
   // was not ready can be checked for stuffing while the other lanes are checked for data. Every word
diff -ruN a/tb/cmux_tb.sv b/tb/cmux_tb.sv
--- a/tb/cmux_tb.sv	2026-12-21 11:13:04.587013406 +0000
+++ b/tb/cmux_tb.sv	2026-12-21 11:13:04.624783184 +0000
@@ -341,6 +341,14 @@
 
   localparam longint OPEN = 64'sh3FFF_FFFF_FFFF_FFFF;
 
+  // A lane frame completes in the core 8 to 14 cycles after the first edge of the next frame, and
+  // the model allows 4 to 20. An overflow burst drives 60 lane edges at three times the rate and 60
+  // slower ones that bring the lane back.
+  localparam int COMPLETE_MIN = 4;
+  localparam int COMPLETE_MAX = 20;
+  localparam int BURST_FAST = 60;
+  localparam int BURST_SLOW = 60;
+
   // Scan clock, 200 MHz
   localparam longint SCAN_HALF_FS = 2500000;
 
@@ -488,6 +496,33 @@
   longint alarm_last_clear [11];
   bit lane_hold [LANES];
 
+  // LANE_STATUS errors, lane alarm edges and warped lane edges
+  // The queues of one lane are copied out, changed and written back, because Verilator's push_back
+  // on an element of an array of queues inside a class method keeps only the last item.
+  typedef struct {
+    longint k;
+    longint offset;
+  } warp_point_t;
+
+  cmux_error_counter lane_errors [LANES];
+  warp_point_t lane_warps [LANES][$];
+  longint lane_lost [LANES][$];
+  longint lane_error_edge [LANES];
+  longint lane_error_warp [LANES];
+  longint timer_stop_fs = OPEN;
+  bit lane_alarm_was [LANES];
+  longint lane_alarm_rise [LANES];
+  longint lane_alarm_fall [LANES];
+  longint timer_edge_fs = 0;
+
+  typedef struct {
+    longint t_from;
+    longint t_to;
+  } lead_window_t;
+
+  lead_window_t lane_lead_wrong [LANES][$];
+  longint lane_errors_next [LANES];
+
   // Output monitor
   monitor_mode_t monitor_mode = MON_OFF;
   longint tx_count = 0;
@@ -615,6 +650,64 @@
       return 2 * lane_half_fs[i];
     endfunction
 
+    // Offset of lane edge k from its place, from the lane's warps
+    // The offset runs linearly between the points of a warp and keeps the last point's value.
+    function longint lane_warp_fs(int i, longint k);
+      int n;
+      warp_point_t a;
+      warp_point_t b;
+      n = lane_warps[i].size();
+      if (n == 0 || k <= lane_warps[i][0].k) begin
+        return (n == 0) ? 0 : lane_warps[i][0].offset;
+      end
+      if (k >= lane_warps[i][n - 1].k) begin
+        return lane_warps[i][n - 1].offset;
+      end
+      for (int m = n - 1; m > 0; m--) begin
+        if (lane_warps[i][m - 1].k <= k) begin
+          a = lane_warps[i][m - 1];
+          b = lane_warps[i][m];
+          return a.offset + (b.offset - a.offset) * (k - a.k) / (b.k - a.k);
+        end
+      end
+      return 0;
+    endfunction
+
+    // Time at which lane edge k is driven
+    function longint lane_time_fs(int i, longint k);
+      return lane_edge_fs(i, k) + lane_warp_fs(i, k);
+    endfunction
+
+    // Move the edges of lane i by shift, reached linearly from edge a to edge b, and back by edge c
+    // unless c is below b. The lane's data stays with its edges.
+    function void warp_lane(int i, longint a, longint b, longint shift, longint c);
+      warp_point_t points [$];
+      warp_point_t p;
+      longint base;
+      points = lane_warps[i];
+      base = lane_warp_fs(i, a);
+      if (points.size() > 0 && points[points.size() - 1].k > a) begin
+        fail($sformatf("bench plan: warps of lane %0d overlap", i));
+      end
+      if (lane_time_fs(i, a) < now_fs() + 20 * core_fs) begin
+        fail($sformatf("bench plan: warp of lane %0d planned too late", i));
+      end
+      p.k = a;
+      p.offset = base;
+      points.push_back(p);
+      p.k = b;
+      p.offset = base + shift;
+      points.push_back(p);
+      if (c > b) begin
+        p.k = c;
+        p.offset = base;
+        points.push_back(p);
+      end else begin
+        lane_error_edge[i] = 0;
+      end
+      lane_warps[i] = points;
+    endfunction
+
     function longint edge_at_or_after(int i, longint t, int parity);
       longint k;
       k = floor_div(t - lane_phase_fs[i] + lane_half_fs[i] - 1, lane_half_fs[i]);
@@ -1005,6 +1098,179 @@
       end
     endfunction
 
+    // Core edges and output frames
+    // Edges are named by their time. Frame k holds the errors counted at the edges that end its
+    // cycles 0 to 279, found from the edge that loaded the timer once find_timer_edge has run.
+    function longint core_edge_fs(longint t);
+      return floor_div(t - core_fs / 2 + core_fs - 1, core_fs) * core_fs + core_fs / 2;
+    endfunction
+
+    function longint cycle_edge(longint k, int j);
+      return timer_edge_fs + (longint'(FRAME_CYCLES) * k + j + 1) * core_fs;
+    endfunction
+
+    function longint frame_of_edge(longint t);
+      if (timer_edge_fs == 0) begin
+        return floor_div(t - t0_fs, frame_fs);
+      end
+      return floor_div(t - timer_edge_fs - core_fs, frame_fs);
+    endfunction
+
+    function int cycle_of_edge(longint t);
+      return int'(floor_div(t - timer_edge_fs - core_fs, core_fs) - frame_of_edge(t) * FRAME_CYCLES);
+    endfunction
+
+    function longint frame_key(longint k);
+      return longint'(align_generation) * 64'sh10_0000 + k;
+    endfunction
+
+    function longint access_edge();
+      return last_ack_fs - core_fs / 2;
+    endfunction
+
+    // Error counts
+    // The model learns of each error from the plan: lead errors from the lanes' timing and the
+    // windows in which their D is wrong, overflows from the bursts, and a late frame from its warp.
+    function void add_error(int i, longint t_lo, longint t_hi, bit sure);
+      bit one_frame;
+      one_frame = frame_of_edge(t_lo) == frame_of_edge(t_hi);
+      lane_errors[i].add(frame_key(frame_of_edge(t_lo)), t_lo, t_hi, sure && one_frame);
+      if (!one_frame) begin
+        lane_errors[i].add(frame_key(frame_of_edge(t_hi)), t_lo, t_hi, 1'b0);
+      end
+    endfunction
+
+    // Errors that lane i may have counted between two edges, at most one in each frame
+    function void allow_errors(int i, longint t_from, longint t_to);
+      for (longint k = frame_of_edge(t_from); k <= frame_of_edge(t_to); k++) begin
+        lane_errors[i].add(frame_key(k), t_from, t_to, 1'b0);
+      end
+    endfunction
+
+    function void lead_wrong(int i, longint t_from);
+      lead_window_t windows [$];
+      lead_window_t w;
+      windows = lane_lead_wrong[i];
+      w.t_from = t_from;
+      w.t_to = OPEN;
+      windows.push_back(w);
+      lane_lead_wrong[i] = windows;
+    endfunction
+
+    function void lead_right(int i, longint t_to);
+      lead_window_t windows [$];
+      windows = lane_lead_wrong[i];
+      if (windows.size() > 0 && windows[windows.size() - 1].t_to == OPEN) begin
+        windows[windows.size() - 1].t_to = t_to;
+      end
+      lane_lead_wrong[i] = windows;
+    endfunction
+
+    function bit frame_lost(int i, int e, longint q);
+      foreach (lane_lost[i][n]) begin
+        if (lane_lost[i][n] == frame_edge(i, e, q)) begin
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
+    // Edges at which source frame q of lane i can complete
+    // A measured error edge gives the exact edge in every frame whose last entries came unwarped.
+    function void completion_window(int i, longint q, output longint lo, output longint hi);
+      int e;
+      longint k_end;
+      longint t_end;
+      longint n;
+      e = lane_epochs[i].size() - 1;
+      k_end = frame_edge(i, e, q + 1);
+      t_end = lane_time_fs(i, k_end);
+      lo = core_edge_fs(t_end + COMPLETE_MIN * core_fs);
+      hi = core_edge_fs(t_end + COMPLETE_MAX * core_fs);
+      if (lane_error_edge[i] != 0 && lane_warp_fs(i, k_end - 1) == lane_error_warp[i]
+          && lane_warp_fs(i, k_end - 17) == lane_error_warp[i]) begin
+        n = floor_div((lo + hi) / 2 - lane_error_edge[i] + frame_fs / 2, frame_fs);
+        lo = lane_error_edge[i] + n * frame_fs;
+        hi = lo;
+      end
+    endfunction
+
+    // Judge the leads of every source frame that completes before limit, once the timer has started
+    function void update_errors(longint limit);
+      longint lo;
+      longint hi;
+      int e;
+      if (t0_fs == 0) begin
+        return;
+      end
+      for (int i = 0; i < LANES; i++) begin
+        if (lane_epochs[i].size() == 0) begin
+          continue;
+        end
+        e = lane_epochs[i].size() - 1;
+        forever begin
+          completion_window(i, lane_errors_next[i], lo, hi);
+          if (lo >= limit) begin
+            break;
+          end
+          judge_lead(i, e, lane_errors_next[i], lo, hi);
+          lane_errors_next[i]++;
+        end
+      end
+    endfunction
+
+    function void judge_lead(int i, int e, longint q, longint lo, longint hi);
+      frame_state_t st;
+      bit sure;
+      bit maybe;
+      if (lo < t0_fs + core_fs || lo > timer_stop_fs || frame_lost(i, e, q)) begin
+        return;
+      end
+      st = written_state(i, e, q, frame_fs);
+      if (st == FS_NOT_READY) begin
+        return;
+      end
+      sure = 1'b0;
+      maybe = 1'b0;
+      foreach (lane_lead_wrong[i][n]) begin
+        if (lo >= lane_lead_wrong[i][n].t_from && hi <= lane_lead_wrong[i][n].t_to) begin
+          sure = 1'b1;
+        end
+        if (hi >= lane_lead_wrong[i][n].t_from && lo <= lane_lead_wrong[i][n].t_to) begin
+          maybe = 1'b1;
+        end
+      end
+      if (maybe) begin
+        add_error(i, lo, hi, sure && st == FS_VALID);
+      end
+    endfunction
+
+    // Errors field of a LANE_STATUS read that sampled at edge s
+    function void check_errors(int i, bit [31:0] v, longint s, string what);
+      int lo;
+      int hi;
+      update_errors(s + 1);
+      lo = lane_errors[i].lowest(s);
+      hi = lane_errors[i].highest(s);
+      if (int'(v[31:24]) < lo || int'(v[31:24]) > hi) begin
+        fail($sformatf("%s: LANE_STATUS %0d read 0x%08h, %0d errors, expected %0d%s", what, i, v, v[31:24], lo,
+                       (hi > lo) ? $sformatf(" to %0d", hi) : string'("")));
+      end
+    endfunction
+
+    // The plan's count against the model's, which must know it exactly at edge s
+    function void check_plan(int i, int count, longint s, string what);
+      int lo;
+      int hi;
+      update_errors(s + 1);
+      lo = lane_errors[i].lowest(s);
+      hi = lane_errors[i].highest(s);
+      if (lo != count || hi != count) begin
+        fail($sformatf("bench plan (%s): lane %0d should hold %0d errors, the model gives %0d to %0d", what, i, count,
+                       lo, hi));
+      end
+    endfunction
+
     // Expected alarms of output frame k, judged before it starts
     function void track_frame(longint k);
       longint t_out;
@@ -1290,6 +1556,38 @@
       end
     endtask
 
+    // Register access that takes effect at the rising edge at_fs
+    // The request rises 0.3 ns after the falling edge four and a half cycles earlier. The two
+    // synchroniser flops, the capture and the decode then take one edge each before the access.
+    task reg_access_at(input bit write, input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
+                       input longint at_fs);
+      longint start;
+      start = at_fs - 9 * core_fs / 2;
+      if (start - core_fs / 4 < now_fs()) begin
+        fail($sformatf("bench plan: access to 0x%03h at a set edge planned too late", addr));
+      end
+      wait_until(start - core_fs / 4);
+      port_write = write;
+      port_addr = addr;
+      port_wdata = wdata;
+      port_bound = 0;
+      port_any = 1'b0;
+      port_delay_fs = 0;
+      port_done = 1'b0;
+      port_go = 1'b1;
+      while (!port_done) begin
+        @(negedge core_clk);
+      end
+      rdata = port_rdata;
+      if (access_edge() != at_fs) begin
+        fail($sformatf("bench plan: access to 0x%03h took effect %0d cycles after its planned edge", addr,
+                       (access_edge() - at_fs) / core_fs));
+      end
+      if (write) begin
+        note_write(addr, wdata);
+      end
+    endtask
+
     // Register state after an acknowledged write
     function void note_write(bit [11:0] addr, bit [31:0] data);
       if (addr == ADDR_ENTRY_HIGH) begin
@@ -1298,6 +1596,13 @@
         reg_option[addr - ADDR_LANE_CONFIG] = int'(data[1:0]);
       end else if (addr >= ADDR_MAP && addr < ADDR_MAP + PAGE_ENTRIES) begin
         note_entry_write(int'(addr - ADDR_MAP), {entry_high, data});
+      end else if (addr == ADDR_ALARM) begin
+        update_errors(access_edge());
+        for (int i = 0; i < LANES; i++) begin
+          if (data[i]) begin
+            lane_errors[i].clear(access_edge(), access_edge());
+          end
+        end
       end
     endfunction
 
@@ -1406,6 +1711,22 @@
       if ((data & mask) != (expected & mask)) begin
         fail($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h (mask 0x%08h)", what, addr, data, expected, mask));
       end
+      if (addr >= ADDR_LANE_STATUS && addr < ADDR_LANE_STATUS + LANES) begin
+        check_errors(int'(addr - ADDR_LANE_STATUS), data, access_edge(), what);
+      end
+    endtask
+
+    task read_lane_status(int i, output bit [31:0] v, input string what);
+      reg_read_word(ADDR_LANE_STATUS + 12'(i), v);
+      check_errors(i, v, access_edge(), what);
+    endtask
+
+    // LANE_STATUS read whose errors field the plan gives
+    task expect_errors(int i, int count, string what);
+      bit [31:0] v;
+      read_lane_status(i, v, what);
+      check_plan(i, count, access_edge(), what);
+      note($sformatf("LANE_STATUS %0d errors %0d, %s", i, v[31:24], what));
     endtask
 
     function bit [31:0] expected_status();
@@ -1424,6 +1745,31 @@
       check_alarm_word(v, t, where);
     endtask
 
+    task clear_alarms_at(bit [31:0] mask, longint at_fs);
+      bit [31:0] unused;
+      for (int b = 0; b < 11; b++) begin
+        if (mask[b]) begin
+          alarm_require_from[b] = 0;
+        end
+      end
+      reg_access_at(1'b1, ADDR_ALARM, mask, unused, at_fs);
+      for (int b = 0; b < 11; b++) begin
+        if (mask[b]) begin
+          alarm_last_clear[b] = last_ack_fs;
+        end
+      end
+    endtask
+
+    // LANE_STATUS read at edge at_fs, whose errors field the plan gives
+    task errors_at(int i, longint at_fs, int count, string what);
+      bit [31:0] v;
+      reg_access_at(1'b0, ADDR_LANE_STATUS + 12'(i), 32'd0, v, at_fs);
+      check_errors(i, v, at_fs, what);
+      check_plan(i, count, at_fs, what);
+      note($sformatf("LANE_STATUS %0d errors %0d at cycle %0d of frame %0d, %s", i, v[31:24], cycle_of_edge(at_fs),
+                     frame_of_edge(at_fs), what));
+    endtask
+
     task clear_alarms(bit [31:0] mask);
       for (int b = 0; b < 11; b++) begin
         if (mask[b]) begin
@@ -1596,6 +1942,7 @@
           fail($sformatf("lane %0d: planned start is too close", i));
         end
         lane_epochs[i].push_back(e);
+        lane_errors_next[i] = 0;
       end
     endtask
 
@@ -1611,6 +1958,7 @@
       align_strobe_fs = t_s;
       align_strobe_count = n_s;
       timer_expected = 1'b1;
+      timer_stop_fs = OPEN;
       realign_pending = 1'b0;
       if (swap_pending) begin
         fail("bench plan: a swap is pending across an alignment");
@@ -1697,6 +2045,9 @@
     endtask
 
     task core_reset_begin();
+      lead_window_t no_windows [$];
+      update_errors(now_fs() + 2 * core_fs + 1000);
+      timer_stop_fs = now_fs() + 2 * core_fs + 1000;
       set_pin(PIN_CORE_RESET, 0, 1'b0);
       core_in_reset = 1'b1;
       last_core_reset_fs = now_fs();
@@ -1727,6 +2078,9 @@
         lane_enabled[i] = 1'b0;
         lane_hold[i] = 1'b0;
         open_disruption(i);
+        lane_errors[i].reset(now_fs());
+        lane_lead_wrong[i] = no_windows;
+        lane_error_edge[i] = 0;
       end
     endtask
 
@@ -1794,7 +2148,7 @@
       allow_alarm(i, b + 200 * core_fs);
 
       // Access the port in the first core cycle after the release: the read side is still in reset
-      reg_read_word(ADDR_LANE_STATUS + 12'(i), status);
+      read_lane_status(i, status, $sformatf("lane %0d, right after its reset", i));
       if (status[0] != 1'b0 || status[2] != 1'b1) begin
         fail($sformatf("LANE_STATUS %0d read 0x%08h right after the lane reset, expected in reset and not up", i, status));
       end
@@ -1846,7 +2200,7 @@
       bit [2:0] want;
       mask = lane_enabled[i] ? 3'b111 : 3'b011;
       want = 3'b110 & mask;
-      reg_read_word(ADDR_LANE_STATUS + 12'(i), v);
+      read_lane_status(i, v, what);
       if ((v[2:0] & mask) != want) begin
         fail($sformatf("%s: LANE_STATUS %0d read 0x%08h, expected the lane dead and not up", what, i, v));
       end
@@ -1900,7 +2254,7 @@
       end
       wait_cycles(300);
       for (int i = 0; i < LANES; i++) begin
-        reg_read_word(ADDR_LANE_STATUS + 12'(i), v);
+        read_lane_status(i, v, what);
         if (v[1] != 1'b0) begin
           fail($sformatf("%s: LANE_STATUS %0d read 0x%08h, lane still dead with its clock running", what, i, v));
         end
@@ -1920,10 +2274,11 @@
     endtask
 
     // tx reset alone; the strobe may be held high across the release, which is no rising edge
-    task tx_reset(int length, bit strobe_across);
+    task tx_reset(int length, bit strobe_across, int status_lane = -1);
       longint n_release;
       longint m;
       longint t_release;
+      bit [31:0] status;
       note($sformatf("tx reset for %0d tx cycles%s", length,
                      strobe_across ? string'(", strobe high across the release") : string'("")));
       set_pin(PIN_TX_RESET, 0, 1'b0);
@@ -1948,6 +2303,9 @@
       end
 
       // Access the port in the first core cycle after the release
+      if (status_lane >= 0) begin
+        read_lane_status(status_lane, status, "access right after the tx reset");
+      end
       check_status("access right after the tx reset");
     endtask
 
@@ -2064,13 +2422,12 @@
       int lead;
       bit [7:0] x_lo;
       bit [7:0] x_hi;
-      reg_read_word(ADDR_LANE_STATUS + 12'(i), v);
+      read_lane_status(i, v, what);
       lead = lane_lead[i] + lead_shift;
       k = floor_div(last_request_fs - t0_fs, frame_fs);
       x_lo = 8'(k + lead - 1);
       x_hi = 8'(k + lead);
-      if (v[2:0] != 3'b001 || v[15:8] != 8'(lead) || (v[23:16] != x_lo && v[23:16] != x_hi) || v[31:24] != 8'd0
-          || v[7:3] != 5'd0) begin
+      if (v[2:0] != 3'b001 || v[15:8] != 8'(lead) || (v[23:16] != x_lo && v[23:16] != x_hi) || v[7:3] != 5'd0) begin
         fail($sformatf("%s: LANE_STATUS %0d read 0x%08h, expected up, lead %0d, last X %0d or %0d", what, i, v, lead,
                        x_lo, x_hi));
       end
@@ -2629,6 +2986,7 @@
       int last;
       longint reset_at;
       longint strobe_at;
+      longint lead_from;
       set_lanes(option, fall, lead, 0);
       t = random_table("regs", 100, option, 6'b100111, rng);
 
@@ -2713,7 +3071,7 @@
       reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
       reg_write_word(ADDR_FRAME, 32'hFFFF_FFFF);
       expect_read(ADDR_FRAME, 32'h0, 32'hFFFF_FFFF, "regs: FRAME after a write");
-      reg_read_word(ADDR_LANE_STATUS + 12'd2, previous);
+      read_lane_status(2, previous, "regs: LANE_STATUS 2 before a write");
       reg_write_word(ADDR_LANE_STATUS + 12'd2, 32'hFFFF_FFFF);
       expect_read(ADDR_LANE_STATUS + 12'd2, previous, 32'hFFFF_FFFF, "regs: LANE_STATUS after a write");
       expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "regs: ID after a write");
@@ -2845,10 +3203,12 @@
       // Lead below D: lane 2 raises its alarm with every frame, and stops once D is back
       allow_alarm(2, now_fs() + frame_fs);
       reg_write_word(ADDR_LANE_CONFIG + 12'd2, 32'(lane_option[2]) | 32'h10 | (32'(lane_lead[2] + lead_shift + 1) << 8));
+      lead_from = access_edge();
       require_alarm(2, now_fs() + 2 * frame_fs);
       wait_cycles(3 * FRAME_CYCLES);
       expect_read(ADDR_ALARM, 32'h4, 32'hFFFF_FFFF, "regs: lead alarm with D above the lead");
       reg_write_word(ADDR_LANE_CONFIG + 12'd2, 32'(lane_option[2]) | 32'h10 | (32'(lane_delay[2]) << 8));
+      allow_errors(2, lead_from, access_edge());
       allow_alarm(2, now_fs() + frame_fs);
       wait_cycles(FRAME_CYCLES);
       clear_alarms(32'h4);
@@ -2899,6 +3259,389 @@
       scan_phase();
     endtask
 
+    // Lane error helpers
+    function longint error_edge(int i, longint k);
+      return lane_error_edge[i] + (k - frame_of_edge(lane_error_edge[i])) * frame_fs;
+    endfunction
+
+    // Source frame of lane i's newest epoch whose edges hold time t, as planned
+    function longint source_frame_at(int i, longint t);
+      int e;
+      e = lane_epochs[i].size() - 1;
+      return floor_div(t - lane_edge_fs(i, lane_epochs[i][e].k0), frame_fs);
+    endfunction
+
+    // Completion window of lane i's first source frame that completes after t
+    function longint next_completion(int i, longint t, output longint lo, output longint hi);
+      longint q;
+      q = source_frame_at(i, t) - 2;
+      forever begin
+        completion_window(i, q, lo, hi);
+        if (lo > t) begin
+          return q;
+        end
+        q++;
+      end
+    endfunction
+
+    // Overflow burst on lane i from edge a
+    // Sixty edges come at three times the rate and sixty slower ones bring the lane back in place.
+    // The FIFO takes fifteen entries in 44 core cycles while the ingest pops about six, so several
+    // entries of the source frame that holds edge a are lost and that frame never completes.
+    function void overflow_burst(int i, longint a, bit counts);
+      longint lost [$];
+      int e;
+      longint q;
+      e = lane_epochs[i].size() - 1;
+      q = floor_div(a - lane_epochs[i][e].k0, lane_hpf[i]);
+      if (a - frame_edge(i, e, q) < 8 || frame_edge(i, e, q + 1) - a < BURST_FAST + 8) begin
+        fail($sformatf("bench plan: overflow burst of lane %0d not inside one source frame", i));
+      end
+      warp_lane(i, a, a + BURST_FAST, -longint'(BURST_FAST) * (lane_half_fs[i] - lane_half_fs[i] / 3),
+                a + BURST_FAST + BURST_SLOW);
+      lost = lane_lost[i];
+      lost.push_back(frame_edge(i, e, q));
+      lane_lost[i] = lost;
+      if (counts) begin
+        add_error(i, core_edge_fs(lane_time_fs(i, a)), core_edge_fs(lane_time_fs(i, a + BURST_FAST) + 12 * core_fs), 1'b1);
+      end
+    endfunction
+
+    // Burst that starts near t_start, in the source frame that would complete at edge t_done
+    function void burst_near(int i, longint t_start, longint t_done);
+      int e;
+      longint q;
+      longint lo;
+      longint hi;
+      e = lane_epochs[i].size() - 1;
+      q = next_completion(i, t_done - 1, lo, hi);
+      if (lo > t_done || hi < t_done) begin
+        fail($sformatf("bench plan: no source frame of lane %0d completes at cycle %0d of frame %0d", i,
+                       cycle_of_edge(t_done), frame_of_edge(t_done)));
+      end
+      overflow_burst(i, frame_edge(i, e, q) + (t_start - lane_time_fs(i, frame_edge(i, e, q))) / lane_half_fs[i], 1'b1);
+    endfunction
+
+    // Hold back the second half of lane i's source frame q by shift, and win the time back over frame q + 1
+    function void delay_frame(int i, longint q, longint shift);
+      int e;
+      e = lane_epochs[i].size() - 1;
+      warp_lane(i, frame_edge(i, e, q) + lane_hpf[i] / 2, frame_edge(i, e, q + 1), shift, frame_edge(i, e, q + 2) - 4);
+    endfunction
+
+    task set_delay(int i, int d);
+      reg_write_word(ADDR_LANE_CONFIG + 12'(i), 32'(lane_option[i]) | 32'h10 | (32'(d) << 8));
+      lane_delay[i] = d;
+    endtask
+
+    // Find the edge that loaded the timer
+    // A FRAME read at edge c plus m whole frames returns X = m when c comes after that edge and
+    // m - 1 otherwise, so each read halves the window around the estimate.
+    task find_timer_edge();
+      longint lo;
+      longint hi;
+      longint mid;
+      longint m;
+      longint at;
+      bit [31:0] v;
+      lo = floor_div(t0_fs, core_fs) - 24;
+      hi = lo + 48;
+      while (lo < hi) begin
+        mid = (lo + hi) / 2;
+        at = (mid + 1) * core_fs + core_fs / 2;
+        m = floor_div(now_fs() + 20 * core_fs - at, frame_fs) + 1;
+        reg_access_at(1'b0, ADDR_FRAME, 32'd0, v, at + m * frame_fs);
+        if (v[7:0] == 8'(m)) begin
+          hi = mid;
+        end else if (v[7:0] == 8'(m - 1)) begin
+          lo = mid + 1;
+        end else begin
+          fail($sformatf("FRAME read 0x%08h at the boundary of frame %0d", v, m));
+          return;
+        end
+      end
+      if (lo == floor_div(t0_fs, core_fs) - 24 || lo == floor_div(t0_fs, core_fs) + 24) begin
+        fail("bench plan: the timer edge is outside the window searched");
+      end
+      timer_edge_fs = lo * core_fs + core_fs / 2;
+      note($sformatf("timer loaded at the core edge %0d cycles after the strobe", (timer_edge_fs - align_strobe_fs) / core_fs));
+    endtask
+
+    // Edges of the next errors of the lanes in mask, after a clear of their alarm bits at edge at_fs
+    task measure_error_edges(bit [5:0] mask, longint at_fs);
+      clear_alarms_at(32'(mask), at_fs);
+      wait_until(at_fs + frame_fs + 4 * core_fs);
+      for (int i = 0; i < LANES; i++) begin
+        if (!mask[i]) begin
+          continue;
+        end
+        if (lane_alarm_fall[i] != at_fs || lane_alarm_rise[i] <= at_fs) begin
+          fail($sformatf("bench plan: lane %0d made no error of its own in the frame after its clear", i));
+        end
+        lane_error_edge[i] = lane_alarm_rise[i];
+        lane_error_warp[i] = lane_warp_fs(i, lane_edge_now[i]);
+        note($sformatf("lane %0d errors at cycle %0d of every frame", i, cycle_of_edge(lane_error_edge[i])));
+      end
+    endtask
+
+    // LANE_STATUS i read halfway between two completions of the lane, where the model is exact
+    task expect_settled(int i, string what, output int count);
+      bit [31:0] v;
+      longint lo;
+      longint hi;
+      longint at;
+      void'(next_completion(i, now_fs() + 30 * core_fs + frame_fs / 2, lo, hi));
+      at = (lo + hi) / 2 - frame_fs / 2;
+      wait_until(at - 10 * core_fs);
+      read_lane_status(i, v, what);
+      if (lane_errors[i].lowest(access_edge()) != lane_errors[i].highest(access_edge())) begin
+        fail($sformatf("bench plan (%s): the model gives lane %0d %0d to %0d errors", what, i,
+                       lane_errors[i].lowest(access_edge()), lane_errors[i].highest(access_edge())));
+      end
+      note($sformatf("LANE_STATUS %0d errors %0d, %s", i, v[31:24], what));
+      count = int'(v[31:24]);
+    endtask
+
+    // LANE_STATUS errors
+    // Lane 0 fails every lead from the timer start and saturates near the end of the first
+    // hyperframe. Lane 1 takes exact clears and reads around its errors, lane 2 a lead wrong for
+    // three frames, lane 3 overflow bursts before and after the timer starts, lane 4 a late frame
+    // that sixty entries read, and lane 5 a lead error in the last cycle of a frame. Each reset then
+    // comes alone near the lanes' second hyperframe, with an access right after it.
+    task test_errors();
+      int option [LANES] = '{2, 2, 3, 2, 1, 2};
+      bit fall [LANES] = '{0, 1, 0, 1, 0, 1};
+      int lead [LANES] = '{3, 2, 4, 2, 1, 2};
+      int phi [LANES] = '{100, 70, 100, 100, 230, 230};
+      int lanes [$];
+      int sources [$];
+      int lengths [$];
+      cmux_table t;
+      bit [31:0] v;
+      longint k;
+      longint f;
+      longint q;
+      longint a;
+      longint lo;
+      longint hi;
+      longint late_lo;
+      longint late_hi;
+      longint shift;
+      longint moved;
+      longint at;
+      longint k_start;
+      int e;
+      int count;
+      set_lanes(option, fall, lead, 3);
+      for (int i = 0; i < LANES; i++) begin
+        lane_phi_fs[i] = longint'(phi[i]) * core_fs;
+        allow_alarm(i, OPEN);
+      end
+
+      // D of 15 fails every frame of lanes 0, 1 and 5
+      lane_delay[0] = 15;
+      lane_delay[1] = 15;
+      lane_delay[5] = 15;
+      lead_wrong(0, 0);
+      lead_wrong(1, 0);
+      lead_wrong(5, 0);
+
+      // Sixty entries of lane 4 in the first slots, then four of each other lane
+      t = new("errors");
+      for (int n = 0; n < 60; n++) begin
+        t.add(4, rng.range(0, iq_bits(option[4]) - 8), 8, 12 * n);
+      end
+      for (int n = 0; n < 20; n++) begin
+        lanes.push_back((n % 5 == 4) ? 5 : n % 5);
+        lengths.push_back(16);
+        sources.push_back(rng.range(0, iq_bits(option[lanes[n]]) - 16));
+      end
+      add_spaced(t, lanes, sources, lengths, rng);
+      t.check(option);
+      report_table(t);
+
+      // Overflow of lane 3 before the strobe, which counts nothing
+      fork
+        begin
+          while (lane_epochs[3].size() == 0) begin
+            wait_cycles(8);
+          end
+          overflow_burst(3, lane_epochs[3][lane_epochs[3].size() - 1].k0 + 40, 1'b0);
+        end
+      join_none
+      bring_up(t);
+      wait_frame(1);
+      expect_read(ADDR_ALARM, 32'h8, 32'h8, "errors: ALARM bit 3 after an overflow before the timer started");
+      expect_errors(3, 0, "overflow before the timer started");
+      find_timer_edge();
+      expect_settled(0, "lane 0 from the timer start", count);
+
+      // Error edges of lanes 1 and 5
+      k = frame_of_edge(now_fs()) + 1;
+      measure_error_edges(6'b100010, cycle_edge(k, 140));
+      if (cycle_of_edge(lane_error_edge[1]) < 40 || cycle_of_edge(lane_error_edge[1]) > 150) begin
+        fail("bench plan: lane 1 errors outside cycles 40 to 150");
+      end
+
+      // Lane 1: a clear before an error, reads around the cycle of a count, a clear in the cycle of
+      // an error, and a clear after one, the clears each followed by an overflow in the same frame
+      f = frame_of_edge(now_fs()) + 1;
+      clear_alarms_at(32'h2, error_edge(1, f) - 60 * core_fs);
+      errors_at(1, error_edge(1, f) + 40 * core_fs, 1, "a clear, then an error later in the frame");
+      errors_at(1, error_edge(1, f + 1) - core_fs, 1, "read in the cycle before a count");
+      errors_at(1, error_edge(1, f + 2), 2, "read in the cycle of a count, which returns the count before it");
+      errors_at(1, error_edge(1, f + 2) + 40 * core_fs, 3, "the next read shows the new count");
+      burst_near(1, error_edge(1, f + 3) + 60 * core_fs, error_edge(1, f + 4));
+      clear_alarms_at(32'h2, error_edge(1, f + 3));
+      errors_at(1, error_edge(1, f + 3) + 40 * core_fs, 1, "a clear in the cycle of an error");
+      if (lane_alarm_fall[1] != error_edge(1, f) - 60 * core_fs) begin
+        fail("lane_alarm[1] fell at a clear in the cycle of an error");
+      end
+      errors_at(1, error_edge(1, f + 4) + 40 * core_fs, 1, "overflows after that clear, in the same frame");
+      burst_near(1, error_edge(1, f + 5) + 60 * core_fs, error_edge(1, f + 6));
+      errors_at(1, error_edge(1, f + 5) + 20 * core_fs, 2, "the next error");
+      clear_alarms_at(32'h2, error_edge(1, f + 5) + 40 * core_fs);
+      errors_at(1, error_edge(1, f + 6) + 40 * core_fs, 1, "overflows after a clear that followed an error in the frame");
+      errors_at(1, error_edge(1, f + 7) + 40 * core_fs, 2, "the next error");
+
+      // Lane 2: D one above the lead for three frames, changed halfway between completions
+      void'(next_completion(2, now_fs() + 20 * core_fs, lo, hi));
+      at = (lo + hi) / 2 + frame_fs / 2;
+      wait_until(at - 10 * core_fs);
+      set_delay(2, lead[2] + 1);
+      lead_wrong(2, access_edge());
+      wait_until(at + 3 * frame_fs - 10 * core_fs);
+      set_delay(2, lead[2]);
+      lead_right(2, access_edge());
+      expect_errors(2, 3, "a lead below D for three frames");
+
+      // Lane 3: several overflows in one frame
+      clear_alarms(32'h8);
+      e = lane_epochs[3].size() - 1;
+      q = source_frame_at(3, now_fs() + frame_fs / 2) + 1;
+      overflow_burst(3, frame_edge(3, e, q) + 40, 1'b1);
+      wait_until(lane_time_fs(3, frame_edge(3, e, q + 1)) + frame_fs / 2);
+      expect_read(ADDR_ALARM, 32'h8, 32'h8, "errors: ALARM bit 3 after an overflow burst");
+      expect_errors(3, 1, "several overflows in one frame");
+
+      // Lane 4: one frame 150 cycles late, read first by sixty entries
+      clear_alarms(32'h10);
+      q = next_completion(4, now_fs() + frame_fs, lo, hi);
+      delay_frame(4, q, 150 * core_fs);
+      completion_window(4, q, late_lo, late_hi);
+      if (frame_of_edge(late_lo) != frame_of_edge(hi) + 1 || frame_of_edge(late_hi) != frame_of_edge(late_lo)
+          || cycle_of_edge(late_lo) < slot_cycle(59) + 10) begin
+        fail($sformatf("bench plan: lane 4's late frame completes at cycle %0d of frame %0d, due at cycle %0d of frame %0d",
+                       cycle_of_edge(late_lo), frame_of_edge(late_lo), cycle_of_edge(lo), frame_of_edge(lo)));
+      end
+      add_error(4, late_lo, late_hi, 1'b1);
+      wait_until(late_hi + frame_fs / 2);
+      expect_read(ADDR_ALARM, 32'h10, 32'h10, "errors: ALARM bit 4 after a late frame");
+      expect_errors(4, 1, "one late frame read by sixty entries");
+
+      // Lane 5: errors moved onto the last cycle of each frame
+      moved = 0;
+      for (int n = 0; n < 3; n++) begin
+        shift = 279 - cycle_of_edge(lane_error_edge[5]);
+        if (shift > 140) begin
+          shift = shift - FRAME_CYCLES;
+        end
+        if (shift == 0) begin
+          break;
+        end
+        note($sformatf("lane 5 moved by %0d core cycles", shift));
+        a = lane_edge_now[5] + 40;
+        warp_lane(5, a, a + 4 * lane_hpf[5], shift * core_fs, -1);
+        moved = moved + shift;
+        wait_until(lane_time_fs(5, a + 4 * lane_hpf[5]) + frame_fs);
+        measure_error_edges(6'b100000, cycle_edge(frame_of_edge(now_fs()) + 1, 140));
+      end
+      if (cycle_of_edge(lane_error_edge[5]) != 279) begin
+        fail("bench plan: lane 5 errors not moved to the last cycle of the frame");
+      end
+
+      // An error in the last cycle of frame k belongs to k, and overflows in k + 1 count again
+      k = frame_of_edge(now_fs()) + 1;
+      clear_alarms_at(32'h20, cycle_edge(k, 140));
+      burst_near(5, cycle_edge(k + 1, 60), cycle_edge(k + 1, 279));
+      errors_at(5, cycle_edge(k + 1, 230), 2, "an error in the last cycle of a frame, overflows in the next");
+      if (lane_alarm_rise[5] != cycle_edge(k, 279)) begin
+        fail("bench plan: lane 5's error after its clear was not in the last cycle of the frame");
+      end
+      errors_at(5, cycle_edge(k + 3, 140), 3, "and the error in the last cycle two frames on");
+
+      // Lane 5 back in place with its own D
+      set_delay(5, lead[5]);
+      lead_right(5, access_edge());
+      a = lane_edge_now[5] + 40;
+      warp_lane(5, a, a + 4 * lane_hpf[5], -moved * core_fs, -1);
+      wait_until(lane_time_fs(5, a + 4 * lane_hpf[5]) + frame_fs);
+      for (int i = 0; i < LANES; i++) begin
+        expect_settled(i, "every lane, before the resets", count);
+      end
+
+      // Lane 2's clock stopped, restarting 30 periods before its second rx_start
+      e = lane_epochs[2].size() - 1;
+      k_start = frame_edge(2, e, HYPERFRAME);
+      wait_until(lane_edge_fs(2, k_start - 122));
+      stop_lane_clock(2, 30);
+      read_lane_status(2, v, "first access after lane 2's clock restarted");
+      check_plan(2, 3, access_edge(), "first access after lane 2's clock restarted");
+
+      // Lanes 0 and 5 reset, each released just before its second rx_start
+      lane_reset(0, 80 * core_fs, 1'b1);
+      lane_reset(5, 80 * core_fs, 1'b1);
+      check_plan(5, 3, access_edge(), "right after the reset of lane 5");
+
+      // Errors after the lanes are up again
+      set_delay(5, 15);
+      lead_wrong(5, access_edge());
+      set_delay(2, lead[2] + 1);
+      lead_wrong(2, access_edge());
+      for (int n = 0; n < 4; n++) begin
+        expect_settled(0, "lane 0 near saturation", count);
+      end
+      if (lane_errors[0].lowest(access_edge()) != ERRORS_MAX) begin
+        fail("bench plan: lane 0 does not reach saturation before the tx reset");
+      end
+      set_delay(2, lead[2]);
+      lead_right(2, access_edge());
+      expect_settled(2, "lane 2 up again after its clock stopped", count);
+      expect_settled(5, "lane 5 up again after its reset", count);
+
+      // tx reset, with LANE_STATUS 0 read right after it
+      wait_frame(FIRST_VISIBLE + 1);
+      tx_reset(30, 1'b0, 0);
+      expect_settled(0, "lane 0 held at saturation", count);
+
+      // Clear and count again from saturation
+      void'(next_completion(0, now_fs() + 20 * core_fs, lo, hi));
+      wait_until(hi + 20 * core_fs);
+      clear_alarms(32'h1);
+      expect_errors(0, 0, "cleared at saturation");
+      expect_settled(0, "counting again after the clear", count);
+
+      // Core reset with a LANE_STATUS read pending across it
+      note("core reset with a LANE_STATUS read pending");
+      core_reset_begin();
+      pin_at(PIN_CORE_RESET, 0, 1'b1, now_fs() + 30 * core_fs);
+      fork
+        begin
+          wait_cycles(31);
+          core_in_reset = 1'b0;
+        end
+      join_none
+      wait_cycles(3);
+      read_lane_status(5, v, "read across the core reset");
+      check_plan(5, 0, access_edge(), "read across the core reset");
+      if (last_ack_fs < last_core_reset_fs + 32 * core_fs) begin
+        fail("errors: the read was acknowledged before the core reset ended");
+      end
+      for (int i = 0; i < LANES; i++) begin
+        expect_errors(i, 0, "after the core reset");
+      end
+    endtask
+
     // Watchdog
     task watchdog(longint limit_fs);
       wait_until(limit_fs);
@@ -2944,6 +3687,18 @@
         end
       end
       ack_seen = (reg_ack === 1'b1);
+
+      // Edges at which the lane alarms rose and fell
+      for (int i = 0; i < LANES; i++) begin
+        if ((lane_alarm[i] === 1'b1) != lane_alarm_was[i]) begin
+          if (lane_alarm_was[i]) begin
+            lane_alarm_fall[i] = now_fs() - core_fs / 2;
+          end else begin
+            lane_alarm_rise[i] = now_fs() - core_fs / 2;
+          end
+        end
+        lane_alarm_was[i] = (lane_alarm[i] === 1'b1);
+      end
     endfunction
 
     // Settings of the run, before any clock starts
@@ -2985,6 +3740,13 @@
         lane_phase_fs[i] = 0;
         lane_write_option[i] = -1;
         reg_option[i] = 0;
+        lane_errors[i] = new();
+        lane_errors_next[i] = 0;
+        lane_error_edge[i] = 0;
+        lane_error_warp[i] = 0;
+        lane_alarm_was[i] = 1'b0;
+        lane_alarm_rise[i] = 0;
+        lane_alarm_fall[i] = 0;
       end
       first_world = new();
       page_worlds.push_back(first_world);
@@ -3000,6 +3762,7 @@
         "resets": limit = 860;
         "strobe": limit = 600;
         "regs": limit = 200;
+        "errors": limit = 300;
         default: limit = 330;
       endcase
       fork
@@ -3013,6 +3776,7 @@
         "page_valid": test_page_valid();
         "strobe": test_strobe();
         "regs": test_regs();
+        "errors": test_errors();
         default: begin
           fail({"unknown test ", test_name});
           $display("BENCH FAIL");
@@ -3096,9 +3860,11 @@
 
   // Lane clock and DDR data; data changes on the first core falling edge 0.4 ns or more after each
   // lane edge, which leaves at least 0.4 ns of hold and 0.7 ns of setup at option 7 and shares the
-  // core's time steps
+  // core's time steps. Around a warped edge it changes halfway to the next edge instead.
   task automatic drive_lane(int i);
     longint k;
+    longint edge_fs;
+    longint next_fs;
     longint change;
     bit [16:0] word;
     bit [5:0] clocks;
@@ -3107,13 +3873,19 @@
     k = 0;
     #(1 * 1fs);
     forever begin
-      wait_fs(bench.lane_edge_fs(i, k));
+      edge_fs = bench.lane_time_fs(i, k);
+      wait_fs(edge_fs);
       lane_edge_now[i] = k;
       clocks = rx_clk;
       clocks[i] = hold_clocks || ((k % 2 == 0) && (!lane_stopped[i] || k == lane_pulse_edge[i]));
       rx_clk = clocks;
-      change = bench.lane_edge_fs(i, k) + 400000;
-      change = ((change + core_fs - 1) / core_fs) * core_fs;
+      next_fs = bench.lane_time_fs(i, k + 1);
+      if (edge_fs == bench.lane_edge_fs(i, k) && next_fs == bench.lane_edge_fs(i, k + 1)) begin
+        change = edge_fs + 400000;
+        change = ((change + core_fs - 1) / core_fs) * core_fs;
+      end else begin
+        change = (edge_fs + next_fs) / 2;
+      end
       wait_fs(change);
       word = bench.lane_word(i, k + 1);
       data = rx_data;
@@ -3246,6 +4018,7 @@
       if (data[1] !== 1'b0) begin
         bench.fail($sformatf("scan mode: LANE_STATUS %0d read 0x%08h, lane dead although its clock mux selects scan_clk", i, data));
       end
+      bench.check_errors(i, data, time_fs(), "scan mode");
     end
 
     // Start the idle timer with a strobe through the tx stage
