diff -ruN a/rtl/bpa_registers.sv b/rtl/bpa_registers.sv
--- a/rtl/bpa_registers.sv
+++ b/rtl/bpa_registers.sv
@@ -27,6 +27,8 @@
     input  logic [1:0]       lines_ready,
     input  logic [15:0]      pulse_count,
     input  logic [15:0]      last_pulse_cycles,
+    input  logic [15:0]      pulse_cycles,
+    input  logic             pulse_start,
     input  logic             pulse_end,
     input  logic             tile_done,
     input  logic             line_error,
@@ -34,7 +36,7 @@
     output logic             irq
 );
 
-    localparam logic [31:0] IDENTITY = 32'h4250_0100;
+    localparam logic [31:0] IDENTITY = 32'h4250_0101;
 
     localparam logic [9:0] ID = 10'd0;
     localparam logic [9:0] CTRL = 10'd1;
@@ -55,6 +57,9 @@
     localparam logic [9:0] LINE_DROPS = 10'd16;
     localparam logic [9:0] LAST_PULSE_CYCLES = 10'd17;
     localparam logic [9:0] MAX_PULSE_CYCLES = 10'd18;
+    localparam logic [9:0] PULSE_LIMIT = 10'd19;
+
+    localparam logic [15:0] PULSE_LIMIT_RESET = 16'd700;
 
     typedef enum logic [1:0] {
         IDLE,
@@ -77,12 +82,15 @@
     logic [31:0] read_value;
     logic        push_write;
     logic        push_refused;
-    logic [2:0]  irq_clear;
-    logic [2:0]  irq_events;
+    logic [3:0]  irq_clear;
+    logic [3:0]  irq_events;
+    logic        overrun;
 
     logic        run_q;
-    logic [2:0]  irq_status_q;
-    logic [2:0]  irq_enable_q;
+    logic [3:0]  irq_status_q;
+    logic [3:0]  irq_enable_q;
+    logic [15:0] pulse_limit_q;
+    logic        overrun_seen_q;
     logic [15:0] tile_pulses_q;
     logic [15:0] tile_count_q;
     logic [15:0] line_drops_q;
@@ -110,7 +118,7 @@
 
     // decode
     assign write_access = state_q == EXECUTE && write_q;
-    assign known = index_q <= MAX_PULSE_CYCLES;
+    assign known = index_q <= PULSE_LIMIT;
     assign push_write = write_access && index_q == PUSH;
     assign push_refused = push_write && !push_allowed;
 
@@ -121,8 +129,8 @@
             CTRL: read_value = {31'd0, run_q};
             STATUS: read_value = {23'd0, geometry_ready, lines_ready, queue_count,
                                   resync, draining, pulse_active, tile_active};
-            IRQ_STATUS: read_value = {29'd0, irq_status_q};
-            IRQ_ENABLE: read_value = {29'd0, irq_enable_q};
+            IRQ_STATUS: read_value = {28'd0, irq_status_q};
+            IRQ_ENABLE: read_value = {28'd0, irq_enable_q};
             TILE_PULSES: read_value = {16'd0, tile_pulses_q};
             WAVE_RATIO: read_value = geo_staged[6];
             PULSE_COUNT: read_value = {16'd0, pulse_count};
@@ -130,6 +138,7 @@
             LINE_DROPS: read_value = {16'd0, line_drops_q};
             LAST_PULSE_CYCLES: read_value = {16'd0, last_pulse_cycles};
             MAX_PULSE_CYCLES: read_value = {16'd0, max_cycles_q};
+            PULSE_LIMIT: read_value = {16'd0, pulse_limit_q};
             GEO_R0: read_value = geo_staged[0];
             GEO_D1: read_value = geo_staged[1];
             GEO_D2: read_value = geo_staged[2];
@@ -186,14 +195,35 @@
     assign response_error = error_q;
 
     // register writes
-    assign irq_clear = write_access && index_q == IRQ_STATUS ? wdata_q[2:0] : 3'b0;
-    assign irq_events = {push_refused, line_error, tile_done};
+    assign irq_clear = write_access && index_q == IRQ_STATUS ? wdata_q[3:0] : 4'b0;
+    assign irq_events = {overrun, push_refused, line_error, tile_done};
+
+    // pulse overrun
+    // the running count still holds the previous pulse's length in the start cycle, so the comparison
+    // waits for the cycle after it, and fires once a pulse so that a clear during the overrun holds
+    assign overrun = pulse_active && !pulse_start && !overrun_seen_q && pulse_cycles > pulse_limit_q;
+
+    always_ff @(posedge clock or negedge reset_n) begin
+        if (!reset_n) begin
+            pulse_limit_q <= PULSE_LIMIT_RESET;
+            overrun_seen_q <= 1'b0;
+        end else begin
+            if (write_access && index_q == PULSE_LIMIT) begin
+                pulse_limit_q <= wdata_q[15:0];
+            end
+            if (pulse_start) begin
+                overrun_seen_q <= 1'b0;
+            end else if (overrun) begin
+                overrun_seen_q <= 1'b1;
+            end
+        end
+    end
 
     always_ff @(posedge clock or negedge reset_n) begin
         if (!reset_n) begin
             run_q <= 1'b0;
-            irq_status_q <= 3'b0;
-            irq_enable_q <= 3'b0;
+            irq_status_q <= 4'b0;
+            irq_enable_q <= 4'b0;
             tile_pulses_q <= 16'd1;
             tile_count_q <= 16'd0;
             line_drops_q <= 16'd0;
@@ -207,7 +237,7 @@
                 run_q <= wdata_q[0];
             end
             if (write_access && index_q == IRQ_ENABLE) begin
-                irq_enable_q <= wdata_q[2:0];
+                irq_enable_q <= wdata_q[3:0];
             end
             if (write_access && index_q == TILE_PULSES) begin
                 tile_pulses_q <= wdata_q[15:0];
diff -ruN a/rtl/bpa_sequencer.sv b/rtl/bpa_sequencer.sv
--- a/rtl/bpa_sequencer.sv
+++ b/rtl/bpa_sequencer.sv
@@ -30,7 +30,8 @@
     output logic        tile_done,
     output logic        pulse_end,
     output logic [15:0] pulse_count,
-    output logic [15:0] last_pulse_cycles
+    output logic [15:0] last_pulse_cycles,
+    output logic [15:0] pulse_cycles
 );
 
     typedef enum logic [1:0] {
@@ -177,6 +178,7 @@
     assign pulse_end = pulse_end_q;
     assign pulse_count = pulse_count_q;
     assign last_pulse_cycles = last_cycles_q;
+    assign pulse_cycles = cycles_q;
 
     assert property (@(posedge clock) disable iff (!reset_n)
         state_q != PULSE |-> lane_busy == 4'b0 && lane_done == 4'b0);
diff -ruN a/rtl/bpa_top.sv b/rtl/bpa_top.sv
--- a/rtl/bpa_top.sv
+++ b/rtl/bpa_top.sv
@@ -80,6 +80,7 @@
     logic             pulse_end;
     logic [15:0]      pulse_count;
     logic [15:0]      last_pulse_cycles;
+    logic [15:0]      pulse_cycles;
 
     logic [3:0]       gq_valid;
     logic [3:0][9:0]  gq_bin;
@@ -265,7 +266,8 @@
         .tile_done         (tile_done),
         .pulse_end         (pulse_end),
         .pulse_count       (pulse_count),
-        .last_pulse_cycles (last_pulse_cycles)
+        .last_pulse_cycles (last_pulse_cycles),
+        .pulse_cycles      (pulse_cycles)
     );
 
     // lanes
@@ -502,6 +504,8 @@
         .lines_ready       (lines_ready),
         .pulse_count       (pulse_count),
         .last_pulse_cycles (last_pulse_cycles),
+        .pulse_cycles      (pulse_cycles),
+        .pulse_start       (ctl_start),
         .pulse_end         (pulse_end),
         .tile_done         (tile_done),
         .line_error        (line_error),
