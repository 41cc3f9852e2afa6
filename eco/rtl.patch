--- a/rtl/cmux.v
+++ b/rtl/cmux.v
@@ -759,6 +759,9 @@
         .lane_lead       (lane_lead),
         .lane_last_x     (lane_last_x),
         .lane_events     (lane_events),
+        .lane_lead_alarm (lead_alarm),
+        .lane_overflow   (lane_overflow),
+        .frame_cycle     (frame_cycle),
         .table_error     (table_error),
         .strobe_moved    (strobe_moved),
         .fifo_error      (fifo_error),
--- a/rtl/cmux_regs.v
+++ b/rtl/cmux_regs.v
@@ -36,6 +36,9 @@
     input  wire [47:0] lane_lead,
     input  wire [47:0] lane_last_x,
     input  wire [5:0]  lane_events,
+    input  wire [5:0]  lane_lead_alarm,
+    input  wire [5:0]  lane_overflow,
+    input  wire [8:0]  frame_cycle,
     input  wire        table_error,
     input  wire        strobe_moved,
     input  wire        fifo_error,
@@ -77,6 +80,9 @@
     reg         strobe_moved_sticky;
     reg         fifo_error_sticky;
 
+    reg  [47:0] error_count;
+    reg  [5:0]  error_counted;
+
     reg  [31:0] read_value;
     reg  [7:0]  map_rd_addr_q;
 
@@ -149,7 +155,7 @@
         read_value = read_value | ({32{sel_frame}} & {4'd0, bfn, frame_z, frame_x});
         for (i = 0; i < 6; i = i + 1) begin
             read_value = read_value | ({32{sel_lane_config[i]}} & {20'd0, lane_delay[4*i +: 4], 3'd0, lane_enable[i], 2'd0, lane_option[2*i +: 2]});
-            read_value = read_value | ({32{sel_lane_status[i]}} & {8'd0, lane_last_x[8*i +: 8], lane_lead[8*i +: 8], 5'd0, lane_in_reset[i], lane_dead[i], lane_up[i]});
+            read_value = read_value | ({32{sel_lane_status[i]}} & {error_count[8*i +: 8], lane_last_x[8*i +: 8], lane_lead[8*i +: 8], 5'd0, lane_in_reset[i], lane_dead[i], lane_up[i]});
         end
     end
 
@@ -329,4 +335,30 @@
 
     assign lane_alarm = lane_sticky;
 
+    // Count output basic frames with a lead error or an overflow, once per frame
+    // A clear re-arms the frame in progress, so an error in its cycle or later in the frame
+    // counts 1. Not-ready reads are left out, or one late frame would count once per entry.
+    wire        frame_start = (frame_cycle == 9'd0);
+    wire [5:0]  lane_error = {6{timer_running}} & (lane_lead_alarm | lane_overflow);
+    wire [5:0]  error_clear = {6{alarm_write}} & wdata_q[5:0];
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            error_count <= 48'd0;
+            error_counted <= 6'd0;
+        end else begin
+            for (i = 0; i < 6; i = i + 1) begin
+                if (error_clear[i]) begin
+                    error_count[8*i +: 8] <= {7'd0, lane_error[i]};
+                    error_counted[i] <= lane_error[i];
+                end else begin
+                    if (lane_error[i] & (frame_start | ~error_counted[i]) & (error_count[8*i +: 8] != 8'd255)) begin
+                        error_count[8*i +: 8] <= error_count[8*i +: 8] + 8'd1;
+                    end
+                    error_counted[i] <= lane_error[i] | (error_counted[i] & ~frame_start);
+                end
+            end
+        end
+    end
+
 endmodule
