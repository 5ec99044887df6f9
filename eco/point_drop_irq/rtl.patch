diff -ru a/rtl/top/rast_regfile.v b/rtl/top/rast_regfile.v
--- a/rtl/top/rast_regfile.v
+++ b/rtl/top/rast_regfile.v
@@ -28,6 +28,7 @@
     output wire        irq,
 
     // core domain
+    input  wire        clk,
     input  wire        core_rst_n,
     output wire        cmd_req,
     output wire [2:0]  cmd_type,
@@ -36,6 +37,7 @@
     input  wire        cmd_ack,
     input  wire        flush_toggle,
     input  wire        error_toggle,
+    input  wire        ev_dropped,
     output wire [5:0]  rd_index,
     input  wire [31:0] core_rd_data
 );
@@ -75,8 +77,8 @@
     // Registers
     // ======================================================================
 
-    reg [1:0]   irq_status_q;
-    reg [1:0]   irq_enable_q;
+    reg [2:0]   irq_status_q;
+    reg [2:0]   irq_enable_q;
     reg [19:0]  fb_base_lo_q;
     reg [7:0]   fb_base_hi_q;
     reg [5:0]   screen_w_q;
@@ -120,8 +122,8 @@
     // value of a register held in this domain
     function automatic [31:0] local_value;
         input [9:0]   index;
-        input [1:0]   irq_status;
-        input [1:0]   irq_enable;
+        input [2:0]   irq_status;
+        input [2:0]   irq_enable;
         input [19:0]  fb_base_lo;
         input [7:0]   fb_base_hi;
         input [5:0]   screen_w;
@@ -130,8 +132,8 @@
         begin
             case (index)
                 IDX_ID:         local_value = 32'h5241_5354;
-                IDX_IRQ_STATUS: local_value = {30'd0, irq_status};
-                IDX_IRQ_ENABLE: local_value = {30'd0, irq_enable};
+                IDX_IRQ_STATUS: local_value = {29'd0, irq_status};
+                IDX_IRQ_ENABLE: local_value = {29'd0, irq_enable};
                 IDX_FB_BASE_LO: local_value = {fb_base_lo, 12'd0};
                 IDX_FB_BASE_HI: local_value = {24'd0, fb_base_hi};
                 IDX_SCREEN:     local_value = {10'd0, screen_h, 10'd0, screen_w};
@@ -261,7 +263,7 @@
             fb_base_hi_q <= 8'd0;
             screen_w_q   <= 6'd15;
             screen_h_q   <= 6'd3;
-            irq_enable_q <= 2'd0;
+            irq_enable_q <= 3'd0;
             falloff_q    <= {256{1'b1}};
         end else if (exec) begin
             fb_base_lo_q <= fb_base_lo_new;
@@ -269,7 +271,7 @@
             screen_w_q   <= screen_w_new;
             screen_h_q   <= screen_h_new;
             if (w_index_q == IDX_IRQ_ENABLE)
-                irq_enable_q <= w_merged[1:0];
+                irq_enable_q <= w_merged[2:0];
             if (sel_falloff)
                 for (slot_word = 0; slot_word < 8; slot_word = slot_word + 1)
                     if (w_index_q[2:0] == slot_word[2:0])
@@ -348,11 +350,13 @@
 
     reg flush_seen_q;
     reg error_seen_q;
+    reg drop_late_q;
     reg irq_q;
 
     wire flush_event = (flush_toggle != flush_seen_q) & ~core_in_reset;
     wire error_event = (error_toggle != error_seen_q) & ~core_in_reset;
-    wire [1:0] irq_clear = (exec && w_index_q == IDX_IRQ_STATUS) ? w_data_q[1:0] : 2'd0;
+    wire drop_event  = ev_dropped | drop_late_q;
+    wire [2:0] irq_clear = (exec && w_index_q == IDX_IRQ_STATUS) ? w_data_q[2:0] : 3'd0;
 
     // The core's toggles restart at 0 in its reset, so a change seen while
     // it is in reset is no event.
@@ -361,11 +365,19 @@
         error_seen_q <= error_toggle;
     end
 
+    // The drop pulse lasts one clk cycle, so a copy one cycle later lets
+    // each register-clock edge see the drops of both clk cycles before it.
+    // The copy has no reset and drops are not masked in the core reset,
+    // because the binner's pulse is already low there and a drop made just
+    // before the reset must still set the bit.
+    always @(posedge clk)
+        drop_late_q <= ev_dropped;
+
     always @(posedge reg_clk)
         if (!reg_rst_n)
-            irq_status_q <= 2'd0;
+            irq_status_q <= 3'd0;
         else
-            irq_status_q <= (irq_status_q & ~irq_clear) | {error_event, flush_event};
+            irq_status_q <= (irq_status_q & ~irq_clear) | {drop_event, error_event, flush_event};
 
     always @(posedge reg_clk)
         if (!port_rst_n)
diff -ru a/rtl/top/rast_top.v b/rtl/top/rast_top.v
--- a/rtl/top/rast_top.v
+++ b/rtl/top/rast_top.v
@@ -123,6 +123,7 @@
     wire        cmd_ack;
     wire        flush_toggle;
     wire        error_toggle;
+    wire        ev_dropped;
     wire [5:0]  rd_index;
     wire [31:0] core_rd_data;
 
@@ -148,6 +149,7 @@
         .s_axil_rvalid  (s_axil_rvalid),
         .s_axil_rready  (s_axil_rready),
         .irq            (irq),
+        .clk            (clk),
         .core_rst_n     (rst_core_n),
         .cmd_req        (cmd_req),
         .cmd_type       (cmd_type),
@@ -156,6 +158,7 @@
         .cmd_ack        (cmd_ack),
         .flush_toggle   (flush_toggle),
         .error_toggle   (error_toggle),
+        .ev_dropped     (ev_dropped),
         .rd_index       (rd_index),
         .core_rd_data   (core_rd_data)
     );
@@ -245,7 +248,6 @@
     wire [97:0] slice0_item;
     wire [7:0]  part_pt_valid;
     wire [97:0] part_pt_data;
-    wire        ev_dropped;
     wire        ev_culled;
     wire        binner_busy;
 
