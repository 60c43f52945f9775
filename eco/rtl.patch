--- a/rtl/bpa_registers.sv
+++ b/rtl/bpa_registers.sv
@@ -86,8 +86,13 @@
     logic [3:0]  irq_events;
     logic        overrun;
     logic [7:0]  revision;
+    logic        ctrl_write;
+    logic        halt_next;
+    logic        halted;
+    logic        run_next;
 
     logic        run_q;
+    logic        halt_q;
     logic [3:0]  irq_status_q;
     logic [3:0]  irq_enable_q;
     logic [15:0] pulse_limit_q;
@@ -132,7 +137,7 @@
         read_value = 32'd0;
         case (index_q)
             ID: read_value = {IDENTITY, revision};
-            CTRL: read_value = {31'd0, run_q};
+            CTRL: read_value = {30'd0, halt_q, run_q};
             STATUS: read_value = {23'd0, geometry_ready, lines_ready, queue_count,
                                   resync, draining, pulse_active, tile_active};
             IRQ_STATUS: read_value = {28'd0, irq_status_q};
@@ -234,6 +239,29 @@
     assert property (@(posedge clock) disable iff (!reset_n)
         overrun_seen_q && !pulse_start |-> !overrun);
 
+    // halt on error
+    // the gate takes the halt bit's next value, so a write that sets it with a flag already set, or in the
+    // cycle of an event, leaves RUN clear
+    assign ctrl_write = write_access && index_q == CTRL;
+    assign halt_next = ctrl_write ? wdata_q[1] : halt_q;
+    assign halted = halt_next && (line_error || overrun || irq_status_q[1] || irq_status_q[3]);
+    assign run_next = ctrl_write ? wdata_q[0] : run_q;
+
+    always_ff @(posedge clock or negedge reset_n) begin
+        if (!reset_n) begin
+            halt_q <= 1'b0;
+        end else begin
+            halt_q <= halt_next;
+        end
+    end
+
+    // an event with the halt set clears RUN at the edge that sets its flag, and RUN stays clear while
+    // the halt and either flag are set
+    assert property (@(posedge clock) disable iff (!reset_n)
+        halt_next && (line_error || overrun) |=> !run_q && (irq_status_q[1] || irq_status_q[3]));
+    assert property (@(posedge clock) disable iff (!reset_n)
+        halt_q && (irq_status_q[1] || irq_status_q[3]) |-> !run_q);
+
     always_ff @(posedge clock or negedge reset_n) begin
         if (!reset_n) begin
             run_q <= 1'b0;
@@ -248,9 +276,7 @@
             push_q <= 1'b0;
             irq_q <= 1'b0;
         end else begin
-            if (write_access && index_q == CTRL) begin
-                run_q <= wdata_q[0];
-            end
+            run_q <= run_next && !halted;
             if (write_access && index_q == IRQ_ENABLE) begin
                 irq_enable_q <= wdata_q[3:0];
             end
