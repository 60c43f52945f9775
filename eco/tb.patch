diff -ruN a/tb/bpa_tb.sv b/tb/bpa_tb.sv
--- a/tb/bpa_tb.sv
+++ b/tb/bpa_tb.sv
@@ -19,7 +19,8 @@
   localparam logic [11:0] REG_LINE_DROPS = 12'h040;
   localparam logic [11:0] REG_LAST_PULSE_CYCLES = 12'h044;
   localparam logic [11:0] REG_MAX_PULSE_CYCLES = 12'h048;
-  localparam logic [31:0] ID_VALUE = 32'h4250_0100;
+  localparam logic [11:0] REG_PULSE_LIMIT = 12'h04C;
+  localparam logic [31:0] ID_VALUE = 32'h4250_0101;
 
   localparam int STATUS_TILE_ACTIVE = 0;
   localparam int STATUS_PULSE_ACTIVE = 1;
@@ -231,10 +232,20 @@
       fail("apb_pready or apb_irq did not fall with the APB reset");
   end
 
+  // rises of apb_irq, timed against the pulse that sets an enabled flag
+  int irq_rises = 0;
+  real irq_rise_ns = 0.0;
+
+  always @(posedge apb_irq) begin
+    irq_rises++;
+    irq_rise_ns = now_ns();
+  end
+
   // register shadow
   logic [31:0] shadow_ctrl;
   logic [31:0] shadow_irq_enable;
   logic [31:0] shadow_tile_pulses;
+  logic [31:0] shadow_pulse_limit;
   logic [31:0] shadow_wave;
   logic [31:0] shadow_geo [6];
   bit geo_known [6];
@@ -268,6 +279,7 @@
     shadow_ctrl = 0;
     shadow_irq_enable = 0;
     shadow_tile_pulses = 1;
+    shadow_pulse_limit = PULSE_LIMIT;
     shadow_wave = 0;
     foreach (geo_known[i]) begin
       geo_known[i] = 1'b0;
@@ -474,6 +486,13 @@
     end
   endfunction
 
+  // the first pixel of a drain, which follows the last accumulator write of the tile's last pulse
+  real drain_start_ns = 0.0;
+
+  always @(posedge img_valid)
+    if (drain_index == 0)
+      drain_start_ns = now_ns();
+
   always @(negedge core_clk) begin
     if (checks_on) begin
       if (!core_rst_n && img_valid !== 1'b0)
@@ -525,7 +544,7 @@
   endfunction
 
   function automatic bit mapped(logic [11:0] address);
-    return address[11:2] <= 10'h012;
+    return address[11:2] <= 10'h013;
   endfunction
 
   // apb master: one engine process runs every access, so that its checks exist once
@@ -593,8 +612,9 @@
           run_on_ns = last_setup_ns;
         shadow_ctrl = {31'b0, request_data[0]};
       end
-      REG_IRQ_ENABLE: shadow_irq_enable = {29'b0, request_data[2:0]};
+      REG_IRQ_ENABLE: shadow_irq_enable = {28'b0, request_data[3:0]};
       REG_TILE_PULSES: shadow_tile_pulses = {16'b0, request_data[15:0]};
+      REG_PULSE_LIMIT: shadow_pulse_limit = {16'b0, request_data[15:0]};
       REG_WAVE_RATIO: shadow_wave = request_data;
       12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034: begin
         index = int'((request_address & 12'hFFC) - REG_GEO_R0) / 4;
@@ -616,8 +636,9 @@
     case (request_address & 12'hFFC)
       REG_ID: begin mask = '1; expected = ID_VALUE; end
       REG_CTRL: begin mask = 32'h1; expected = shadow_ctrl; end
-      REG_IRQ_ENABLE: begin mask = 32'h7; expected = shadow_irq_enable; end
+      REG_IRQ_ENABLE: begin mask = 32'hF; expected = shadow_irq_enable; end
       REG_TILE_PULSES: begin mask = 32'hFFFF; expected = shadow_tile_pulses; end
+      REG_PULSE_LIMIT: begin mask = 32'hFFFF; expected = shadow_pulse_limit; end
       REG_WAVE_RATIO: begin mask = '1; expected = shadow_wave; end
       REG_PUSH: begin mask = '1; expected = 0; end
       12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034: begin
@@ -903,12 +924,13 @@
 
   task automatic check_reset_values();
     logic [31:0] status;
-    logic [11:0] addresses [11] = '{REG_ID, REG_CTRL, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_TILE_PULSES, REG_WAVE_RATIO,
+    logic [11:0] addresses [12] = '{REG_ID, REG_CTRL, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_TILE_PULSES, REG_WAVE_RATIO,
                                     REG_PULSE_COUNT, REG_TILE_COUNT, REG_LINE_DROPS, REG_LAST_PULSE_CYCLES,
-                                    REG_MAX_PULSE_CYCLES};
-    logic [31:0] values [11] = '{ID_VALUE, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0};
-    logic [31:0] masks [11] = '{'1, 32'h1, 32'h7, 32'h7, 32'hFFFF, '1, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF};
-    for (int i = 0; i < 11; i++)
+                                    REG_MAX_PULSE_CYCLES, REG_PULSE_LIMIT};
+    logic [31:0] values [12] = '{ID_VALUE, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, PULSE_LIMIT};
+    logic [31:0] masks [12] = '{'1, 32'h1, 32'hF, 32'hF, 32'hFFFF, '1, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF,
+                                32'hFFFF};
+    for (int i = 0; i < 12; i++)
       read_expect(addresses[i], values[i], masks[i], "value after reset");
     read_status(status);
     if (took_effect() && (status & 32'h1F7) != 0)
@@ -940,15 +962,15 @@
   endtask
 
   // apb_irq follows the enabled flags within four apb_clk cycles
-  task automatic check_irq(input logic [2:0] flags, input logic [2:0] mask = 3'b111);
+  task automatic check_irq(input logic [3:0] flags, input logic [3:0] mask = 4'b1111);
     logic [31:0] status;
     repeat (5) @(negedge apb_clk);
     reg_read(REG_IRQ_STATUS, status);
-    if (took_effect() && (status[2:0] & mask) !== (flags & mask))
-      fail($sformatf("IRQ_STATUS %b, expected %b under mask %b", status[2:0], flags, mask));
+    if (took_effect() && (status[3:0] & mask) !== (flags & mask))
+      fail($sformatf("IRQ_STATUS %b, expected %b under mask %b", status[3:0], flags, mask));
     repeat (5) @(negedge apb_clk);
-    if (apb_irq !== |(status[2:0] & shadow_irq_enable[2:0]))
-      fail($sformatf("apb_irq %b with flags %b enabled %b", apb_irq, status[2:0], shadow_irq_enable[2:0]));
+    if (apb_irq !== |(status[3:0] & shadow_irq_enable[3:0]))
+      fail($sformatf("apb_irq %b with flags %b enabled %b", apb_irq, status[3:0], shadow_irq_enable[3:0]));
   endtask
 
   task automatic read_pulse_cycles(output int cycles);
@@ -1006,9 +1028,10 @@
     worst = cycles > worst ? cycles : worst;
 
     read_expect(REG_TILE_COUNT, 3, 32'hFFFF, "TILE_COUNT");
-    check_irq(3'b001);
+    read_expect(REG_IRQ_STATUS, 0, 32'h8, "PULSE_OVERRUN after the workload at the reset limit");
+    check_irq(4'b0001);
     reg_write(REG_IRQ_STATUS, 1);
-    check_irq(3'b000);
+    check_irq(4'b0000);
     $display("FIGURE pulse_cycles %0d", worst);
     if (worst > PULSE_LIMIT || worst < MIN_PULSE_CYCLES)
       fail($sformatf("pulse of %0d cycles against the limit of %0d", worst, PULSE_LIMIT));
@@ -1063,7 +1086,7 @@
     wait_tiles(1);
 
     // apb reset alone with the tile's interrupt pending
-    check_irq(3'b001, 3'b001);
+    check_irq(4'b0001, 4'b0001);
     @(negedge apb_clk);
     apb_reset();
     repeat (5) @(posedge apb_clk);
@@ -1117,9 +1140,9 @@
       end
     join
     apb_access(1'b0, REG_IRQ_ENABLE, 32'h0, data, EXPECT_OK);
-    if (data[2:0] != 3'h1 && data[2:0] != 3'h2)
-      fail($sformatf("IRQ_ENABLE %h after an APB reset in its write", data[2:0]));
-    shadow_irq_enable = {29'b0, data[2:0]};
+    if (data[3:0] != 4'h1 && data[3:0] != 4'h2)
+      fail($sformatf("IRQ_ENABLE %h after an APB reset in its write", data[3:0]));
+    shadow_irq_enable = {28'b0, data[3:0]};
     read_expect(REG_CTRL, 1, 32'h1, "CTRL kept through the APB reset");
     read_expect(REG_TILE_PULSES, 2, 32'hFFFF, "TILE_PULSES kept through the APB reset");
     read_expect(REG_WAVE_RATIO, wave, '1, "WAVE_RATIO kept through the APB reset");
@@ -1197,7 +1220,7 @@
         read_status(status);
         if (took_effect() && status[8:4] != 0)
           fail($sformatf("STATUS %h after a core reset %0d steps into a push", status, offset));
-        read_expect(REG_IRQ_STATUS, 0, 32'h7, $sformatf("IRQ_STATUS after a core reset %0d steps into an access", offset));
+        read_expect(REG_IRQ_STATUS, 0, 32'hF, $sformatf("IRQ_STATUS after a core reset %0d steps into an access", offset));
         read_expect(REG_TILE_PULSES, 1, 32'hFFFF, $sformatf("TILE_PULSES after a core reset %0d steps into an access", offset));
         data = random32();
         reg_write(REG_WAVE_RATIO, data);
@@ -1256,9 +1279,9 @@
       push(geometry(100.0 + 50.0 * p, 0.8, 0.0, 1.0 + 0.5 * p, 0.0, 0.0, wave));
     wait_tiles(8);
     read_expect(REG_LINE_DROPS, 3, 32'hFFFF, "LINE_DROPS");
-    check_irq(3'b010, 3'b110);
+    check_irq(4'b0010, 4'b1110);
     reg_write(REG_IRQ_STATUS, 2);
-    check_irq(3'b000, 3'b110);
+    check_irq(4'b0000, 4'b1110);
 
     // core reset in a line, then a reset between lines
     send_random_lines(3);
@@ -1378,9 +1401,9 @@
       fail($sformatf("QUEUE_COUNT %0d after a refused push", status[5:4]));
     for (int i = 0; i < 6; i++)
       reg_read(REG_GEO_R0 + 12'(4 * i), status);
-    check_irq(3'b100);
+    check_irq(4'b0100);
     reg_write(REG_IRQ_STATUS, 4);
-    check_irq(3'b000);
+    check_irq(4'b0000);
 
     // the refused words are still staged and complete
     reg_write(REG_TILE_PULSES, 3);
@@ -1412,7 +1435,7 @@
     wait_queue_space();
     stage(record, 3);
     push_staged(EXPECT_ERROR);
-    check_irq(3'b100, 3'b110);
+    check_irq(4'b0100, 4'b1110);
     reg_write(REG_GEO_R0 + 12'h00C, record.e1);
     push_staged(EXPECT_OK);
     reg_write(REG_IRQ_STATUS, 4);
@@ -1466,7 +1489,7 @@
   // pslverr cases and register access rules
   task automatic test_apb_errors();
     logic [31:0] data;
-    logic [11:0] unmapped [6] = '{12'h04C, 12'h050, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
+    logic [11:0] unmapped [6] = '{12'h054, 12'h050, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
     logic [11:0] read_only [6] = '{REG_ID, REG_STATUS, REG_PULSE_COUNT, REG_TILE_COUNT, REG_LINE_DROPS, REG_LAST_PULSE_CYCLES};
     bit error;
     bit completed;
@@ -1487,11 +1510,11 @@
 
     // a push with no words, then MAX_PULSE_CYCLES cleared by a write
     push_staged(EXPECT_ERROR);
-    check_irq(3'b100);
+    check_irq(4'b0100);
     reg_write(REG_IRQ_STATUS, 3);
-    check_irq(3'b100);
+    check_irq(4'b0100);
     reg_write(REG_IRQ_STATUS, 4);
-    check_irq(3'b000);
+    check_irq(4'b0000);
     configure(1, 0);
     send_random_lines(1);
     plan_tiles('{1});
@@ -1578,11 +1601,14 @@
     wait_tiles(3);
   endtask
 
-  // pulse length of one geometry from each starting priority pointer
+  // pulse length of one geometry from each starting priority pointer, and its overrun at the reset limit
+  int overrun_pulses;
+
   task automatic measure_geometry(input string name, input real r0, input real d1, input real d2, input real e1,
                                   input real e2, input real f1);
     logic [31:0] wave;
     logic [31:0] cycles;
+    logic [31:0] flags;
     int lane;
     watchdog_deadline_ns = larger(watchdog_deadline_ns, now_ns() + GEOMETRY_ALLOWANCE_NS);
     wave = ratio_q24(66.7);
@@ -1607,12 +1633,23 @@
       wait_tiles(pointer + 1);
       reg_read(REG_LAST_PULSE_CYCLES, cycles);
       $display("GEOMETRY name=%s pointer=%0d cycles=%0d", name, pointer, cycles[15:0]);
+
+      // the pointer's own pulse is far below the limit, so the flag belongs to the measured one
+      reg_read(REG_IRQ_STATUS, flags);
+      if (flags[3] !== (cycles[15:0] > PULSE_LIMIT))
+        fail($sformatf("PULSE_OVERRUN %b after %s from pointer %0d, a pulse of %0d cycles", flags[3], name, pointer,
+                       cycles[15:0]));
+      if (flags[3] === 1'b1) begin
+        overrun_pulses++;
+        reg_write(REG_IRQ_STATUS, 8);
+      end
     end
   endtask
 
   // geometries measured, some outside the supported range, so no length is judged
   task automatic test_geometries();
     start_up();
+    overrun_pulses = 0;
     measure_geometry("conflict_d150_e150", 100.0, 1.5, 0.0, 1.5, 0.0, 0.0);
     measure_geometry("conflict_d150_e125", 100.0, 1.5, 0.0, 1.25, 0.0, 0.0);
     measure_geometry("conflict_d125_e150", 100.0, 1.25, 0.0, 1.5, 0.0, 0.0);
@@ -1623,6 +1660,334 @@
     measure_geometry("offsets_d125_b", 100.0, 1.25, 0.0, -40.77268888443544, 0.8184225114080101, 0.0);
     measure_geometry("offsets_d125_c", 100.0, 1.25, 0.0, 24.482777079608567, 0.03549498431156195, 0.0);
     measure_geometry("offsets_d125_d", 100.0, 1.25, 0.0, 40.93586348470261, -0.5275680023774036, 0.0);
+
+    $display("geometries: %0d pulses over the limit of %0d", overrun_pulses, PULSE_LIMIT);
+    if (overrun_pulses == 0)
+      fail("no measured pulse ran past the limit, so PULSE_OVERRUN was never seen set");
+  endtask
+
+  // pulse overrun
+  task automatic expect_overrun(input bit flagged, input string what);
+    read_expect(REG_IRQ_STATUS, flagged ? 32'h8 : 32'h0, 32'h8, $sformatf("PULSE_OVERRUN %s", what));
+  endtask
+
+  task automatic begin_tile(input record_t records [$]);
+    int sizes [$];
+    sizes.push_back(records.size());
+    reg_write(REG_TILE_PULSES, records.size());
+    send_random_lines(records.size());
+    plan_tiles(sizes);
+    foreach (records[i])
+      push(records[i]);
+  endtask
+
+  task automatic overrun_tile(input record_t records [$]);
+    int tile;
+    tile = tiles_drained + 1;
+    begin_tile(records);
+    wait_tiles(tile);
+  endtask
+
+  task automatic wait_irq_rise(input int rises, input string what);
+    for (int i = 0; i < 8000 && irq_rises == rises; i++)
+      @(negedge core_clk);
+    if (irq_rises != rises + 1)
+      fail($sformatf("apb_irq rose %0d times %s, expected once", irq_rises - rises, what));
+  endtask
+
+  task automatic expect_pulse_active(input string what);
+    logic [31:0] status;
+    read_status(status);
+    if (took_effect() && !status[STATUS_PULSE_ACTIVE])
+      fail($sformatf("the pulse had ended %s, so the case was not judged", what));
+  endtask
+
+  // one pulse started by CTRL.RUN with its line and coefficients ready, so that its start cycle lies after the
+  // setup of the write and before the end of the first read that shows it active
+  task automatic start_timed_pulse(input record_t record, output real start_low, output real start_high);
+    logic [31:0] status;
+    bit ready;
+    reg_write(REG_CTRL, 0);
+    begin_tile('{record});
+    ready = 1'b0;
+    for (int i = 0; i < 400 && !ready; i++) begin
+      read_status(status);
+      ready = took_effect() && status[STATUS_GEOMETRY_READY] && status[7:6] != 0;
+    end
+    if (!ready)
+      fail($sformatf("STATUS %h: the timed pulse never had its line and coefficients", status));
+    reg_write(REG_CTRL, 1);
+    start_low = last_setup_ns;
+    for (int i = 0; i < 100; i++) begin
+      read_status(status);
+      if (took_effect() && status[STATUS_PULSE_ACTIVE])
+        break;
+      start_low = last_setup_ns;
+    end
+    start_high = now_ns();
+  endtask
+
+  // the flag reads set from the (limit + 2)-th cycle after the start cycle and apb_irq follows it by two to four
+  // apb_clk cycles, with a core cycle of margin on each side. A limit written in a pulse acts as a limit of 0
+  // with the start in the cycle that takes the write.
+  function automatic void check_overrun_time(real rise, real start_low, real start_high, int limit, string what);
+    real earliest;
+    real latest;
+    earliest = start_low + real'(limit + 1) * core_period + 2.0 * apb_period;
+    latest = start_high + real'(limit + 3) * core_period + 4.0 * apb_period;
+    $display("overrun: apb_irq rose at %0.1f ns %s, window %0.1f to %0.1f ns", rise, what, earliest, latest);
+    if (rise < earliest || rise > latest)
+      fail($sformatf("apb_irq rose at %0.1f ns %s, expected from %0.1f to %0.1f ns for a start between %0.1f and %0.1f ns",
+                     rise, what, earliest, latest, start_low, start_high));
+  endfunction
+
+  // a drain cannot read a pixel before the cycle after the last accumulator write, so the start cycle is at
+  // least L cycles before the drain's first pixel
+  task automatic bound_start_by_drain(inout real start_high);
+    logic [31:0] data;
+    reg_read(REG_LAST_PULSE_CYCLES, data);
+    if (drain_start_ns - real'(data[15:0]) * core_period < start_high)
+      start_high = drain_start_ns - real'(data[15:0]) * core_period;
+  endtask
+
+  task automatic test_overrun();
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [31:0] wave;
+    record_t setter;
+    record_t long_pulse;
+    record_t record;
+    int length;
+    int tile;
+    int rises;
+    real start_low;
+    real start_high;
+    real write_low;
+    real write_high;
+    real rise;
+    start_up();
+    read_expect(REG_ID, 32'h4250_0101, '1, "ID of release 1.1");
+
+    // the limit as the first accesses after a core reset, with no other register written since
+    for (int i = 0; i < 4000 && beat_queue.size() > 0; i++)
+      @(negedge core_clk);
+    core_reset();
+    wait_apb_window();
+    read_expect(REG_PULSE_LIMIT, PULSE_LIMIT, 32'hFFFF, "PULSE_LIMIT first after a core reset");
+    reg_write(REG_PULSE_LIMIT, 32'hFFFF_A5C3);
+    read_expect(REG_PULSE_LIMIT, 32'hA5C3, 32'hFFFF, "PULSE_LIMIT read back");
+    reg_write(REG_PULSE_LIMIT, PULSE_LIMIT);
+    read_expect(REG_PULSE_LIMIT, PULSE_LIMIT, 32'hFFFF, "PULSE_LIMIT read back");
+    send_random_lines(1);
+
+    // the pulse of 1.5 bins a pixel from pointer 1, behind a pulse with only lane 0 in range that sets the pointer
+    wave = ratio_q24(66.7);
+    setter = geometry(100.0, 0.5, 0.0, 1024.0, 0.0, 0.0, wave);
+    long_pulse = geometry(100.0, 1.5, 0.0, 39.60428319291924, 0.6812222656562841, 0.0, wave);
+    record = strip(300.0, 0.25, 1.0e-5, wave);
+    configure(2, 0);
+    expect_overrun(1'b0, "before the first pulse");
+    overrun_tile('{setter, long_pulse});
+    reg_read(REG_LAST_PULSE_CYCLES, data);
+    length = int'(data[15:0]);
+    $display("overrun: measured pulse of %0d cycles", length);
+    expect_overrun(length > PULSE_LIMIT, $sformatf("after a pulse of %0d cycles at the reset limit", length));
+    reg_write(REG_IRQ_STATUS, 8);
+    if (length <= UNCONTENDED_PULSE_CYCLES)
+      fail($sformatf("a pulse of %0d cycles cannot be followed by a shorter one", length));
+
+    // exactly the limit, then a shorter pulse, whose start cycle still holds the count of the one before
+    reg_write(REG_PULSE_LIMIT, length);
+    reg_write(REG_MAX_PULSE_CYCLES, 0);
+    expect_overrun(1'b0, "before a pulse of exactly the limit");
+    overrun_tile('{setter, long_pulse, setter});
+    read_expect(REG_MAX_PULSE_CYCLES, length, 32'hFFFF, "the pulse of exactly the limit");
+    reg_read(REG_LAST_PULSE_CYCLES, data);
+    if (data[15:0] >= length)
+      fail($sformatf("the pulse after the one of the limit took %0d cycles, not fewer than %0d", data[15:0], length));
+    expect_overrun(1'b0, "after a pulse of exactly the limit and a shorter pulse");
+
+    // one cycle over: flagged once, not again after the pulse nor by the shorter pulse after it
+    reg_write(REG_PULSE_LIMIT, length - 1);
+    overrun_tile('{setter, long_pulse});
+    read_expect(REG_LAST_PULSE_CYCLES, length, 32'hFFFF, "the pulse one cycle over the limit");
+    expect_overrun(1'b1, "after a pulse one cycle over the limit");
+    reg_write(REG_IRQ_STATUS, 8);
+    wait_cycles(300);
+    expect_overrun(1'b0, "after its clear, with the pulse over");
+    overrun_tile('{setter});
+    expect_overrun(1'b0, "after a shorter pulse that followed the overrun");
+
+    // a limit of 100 through apb_irq: the rise against the start, a clear while the pulse runs, and the next pulse
+    reg_write(REG_PULSE_LIMIT, 100);
+    reg_write(REG_IRQ_ENABLE, 8);
+    reg_write(REG_IRQ_STATUS, 1);
+    check_irq(4'b0000, 4'b1001);
+    tile = tiles_drained + 1;
+    rises = irq_rises;
+    start_timed_pulse(record, start_low, start_high);
+    wait_irq_rise(rises, "for a pulse over a limit of 100");
+    rise = irq_rise_ns;
+    expect_pulse_active("before PULSE_OVERRUN was cleared");
+    reg_write(REG_IRQ_STATUS, 8);
+    expect_pulse_active("when PULSE_OVERRUN was cleared");
+    check_irq(4'b0000, 4'b1000);
+    rises = irq_rises;
+    wait_status(STATUS_PULSE_ACTIVE, 1'b0);
+    expect_overrun(1'b0, "at the end of the pulse in which it was cleared");
+    wait_tiles(tile);
+    if (irq_rises != rises)
+      fail("apb_irq rose again in the pulse whose PULSE_OVERRUN was cleared");
+    bound_start_by_drain(start_high);
+    check_overrun_time(rise, start_low, start_high, 100, "for a limit of 100");
+    rises = irq_rises;
+    overrun_tile('{record});
+    wait_irq_rise(rises, "for the next pulse over the limit");
+    check_irq(4'b1000, 4'b1000);
+    reg_write(REG_IRQ_STATUS, 9);
+    check_irq(4'b0000, 4'b1001);
+
+    // with its enable clear the flag leaves apb_irq low, and it reaches apb_irq once enabled
+    reg_write(REG_IRQ_ENABLE, 6);
+    rises = irq_rises;
+    overrun_tile('{record});
+    check_irq(4'b1000, 4'b1110);
+    if (irq_rises != rises)
+      fail("apb_irq rose for PULSE_OVERRUN with bit 3 of IRQ_ENABLE clear");
+    reg_write(REG_IRQ_ENABLE, 8);
+    check_irq(4'b1000, 4'b1000);
+    reg_write(REG_IRQ_STATUS, 9);
+    check_irq(4'b0000, 4'b1000);
+
+    // a limit lowered below the running count in a pulse gives the event in the cycle after the write is taken
+    reg_write(REG_PULSE_LIMIT, 16'hFFFF);
+    tile = tiles_drained + 1;
+    begin_tile('{record});
+    wait_status(STATUS_PULSE_ACTIVE, 1'b1);
+    wait_cycles(250);
+    expect_overrun(1'b0, "with a limit of 0xFFFF, before the limit is lowered in the pulse");
+    rises = irq_rises;
+    reg_write(REG_PULSE_LIMIT, 200);
+    write_low = last_setup_ns;
+    write_high = now_ns();
+    expect_pulse_active("after the limit was lowered");
+    wait_irq_rise(rises, "for a limit lowered below the running count");
+    check_overrun_time(irq_rise_ns, write_low, write_high, 0, "for a limit lowered in the pulse");
+    wait_tiles(tile);
+    expect_overrun(1'b1, "after a pulse whose limit was lowered below its count");
+    reg_write(REG_IRQ_STATUS, 9);
+
+    // a limit raised after the event does not undo it
+    reg_write(REG_PULSE_LIMIT, 100);
+    tile = tiles_drained + 1;
+    rises = irq_rises;
+    begin_tile('{record});
+    wait_irq_rise(rises, "for a pulse over a limit of 100");
+    reg_write(REG_PULSE_LIMIT, 16'hFFFF);
+    expect_pulse_active("when the limit was raised");
+    expect_overrun(1'b1, "after the limit was raised past the event");
+    wait_tiles(tile);
+    expect_overrun(1'b1, "at the end of the pulse whose limit was raised after the event");
+    check_irq(4'b1000, 4'b1000);
+    reg_write(REG_IRQ_STATUS, 9);
+    check_irq(4'b0000, 4'b1000);
+
+    // a limit of 0 flags every pulse, a void pulse too, in the first cycle after the start cycle
+    reg_write(REG_PULSE_LIMIT, 0);
+    tile = tiles_drained + 1;
+    rises = irq_rises;
+    start_timed_pulse(record, start_low, start_high);
+    wait_irq_rise(rises, "for a pulse over a limit of 0");
+    rise = irq_rise_ns;
+    wait_tiles(tile);
+    bound_start_by_drain(start_high);
+    check_overrun_time(rise, start_low, start_high, 0, "for a limit of 0");
+    expect_overrun(1'b1, "after a pulse with a limit of 0");
+    reg_write(REG_IRQ_STATUS, 9);
+    check_irq(4'b0000, 4'b1000);
+    send_line(random_line(), LINE_EARLY, 100);
+    plan_tiles('{1});
+    push(record);
+    wait_tiles(tile + 1);
+    expect_overrun(1'b1, "after a void pulse with a limit of 0");
+    reg_write(REG_IRQ_STATUS, 11);
+
+    // a limit of 0xFFFF flags none, not even the longest pulse
+    reg_write(REG_PULSE_LIMIT, 16'hFFFF);
+    check_irq(4'b0000, 4'b1000);
+    rises = irq_rises;
+    overrun_tile('{setter, long_pulse});
+    read_expect(REG_LAST_PULSE_CYCLES, length, 32'hFFFF, "the longest pulse again");
+    expect_overrun(1'b0, "after the longest pulse with a limit of 0xFFFF");
+    if (irq_rises != rises)
+      fail("apb_irq rose with a limit of 0xFFFF");
+
+    // CTRL.RUN cleared before the event: the pulse runs on and is flagged, and nothing is flagged while the next
+    // pulse is held
+    reg_write(REG_PULSE_LIMIT, 300);
+    reg_write(REG_IRQ_STATUS, 1);
+    tile = tiles_drained + 1;
+    rises = irq_rises;
+    begin_tile('{record, record});
+    wait_status(STATUS_PULSE_ACTIVE, 1'b1);
+    reg_write(REG_CTRL, 0);
+    expect_overrun(1'b0, "just after CTRL.RUN was cleared in the pulse");
+    wait_status(STATUS_PULSE_ACTIVE, 1'b0);
+    expect_overrun(1'b1, "after a pulse over the limit in which CTRL.RUN was cleared");
+    wait_irq_rise(rises, "for the pulse in which CTRL.RUN was cleared");
+    reg_write(REG_IRQ_STATUS, 8);
+    rises = irq_rises;
+    wait_cycles(1500);
+    read_status(status);
+    if (took_effect() && (status[STATUS_PULSE_ACTIVE] || !status[STATUS_GEOMETRY_READY] || status[7:6] == 0))
+      fail($sformatf("STATUS %h with RUN cleared and a pulse ready", status));
+    read_expect(REG_PULSE_COUNT, 1, 32'hFFFF, "PULSE_COUNT with RUN cleared");
+    expect_overrun(1'b0, "with CTRL.RUN clear and the next pulse held");
+    if (irq_rises != rises)
+      fail("apb_irq rose with CTRL.RUN clear and no pulse running");
+    reg_write(REG_CTRL, 1);
+    wait_tiles(tile);
+    expect_overrun(1'b1, "after the held pulse ran");
+    reg_write(REG_IRQ_STATUS, 9);
+
+    // an APB reset alone after the event keeps the limit, the flag and its enable
+    reg_write(REG_PULSE_LIMIT, 123);
+    tile = tiles_drained + 1;
+    rises = irq_rises;
+    begin_tile('{record});
+    wait_irq_rise(rises, "for a pulse over a limit of 123");
+    @(negedge apb_clk);
+    apb_reset();
+    repeat (5) @(posedge apb_clk);
+    #1ns;
+    if (apb_irq !== 1'b1)
+      fail("apb_irq low after the fifth apb_clk edge out of the APB reset, with PULSE_OVERRUN pending");
+    read_expect(REG_PULSE_LIMIT, 123, 32'hFFFF, "PULSE_LIMIT after an APB reset alone");
+    read_expect(REG_IRQ_ENABLE, 8, 32'hF, "IRQ_ENABLE after an APB reset alone");
+    expect_overrun(1'b1, "after an APB reset alone");
+    wait_tiles(tile);
+
+    // a core reset alone in an overrunning pulse clears the flag and its enable and restores the limit
+    reg_write(REG_IRQ_STATUS, 9);
+    rises = irq_rises;
+    begin_tile('{record});
+    wait_irq_rise(rises, "for a pulse over a limit of 123");
+    for (int i = 0; i < 4000 && beat_queue.size() > 0; i++)
+      @(negedge core_clk);
+    expect_pulse_active("before the core reset");
+    core_reset();
+    wait_apb_window();
+    if (apb_irq !== 1'b0)
+      fail("apb_irq high after a core reset cleared PULSE_OVERRUN");
+    check_reset_values();
+
+    // the first pulse after the reset is compared with the reset limit
+    send_random_lines(1);
+    configure(1, 8);
+    overrun_tile('{record});
+    reg_read(REG_LAST_PULSE_CYCLES, data);
+    expect_overrun(data[15:0] > PULSE_LIMIT, $sformatf("after the first pulse after a core reset, of %0d cycles",
+                                                       data[15:0]));
   endtask
 
   // watchdog
@@ -1655,6 +2020,7 @@
       "apb_errors": test_apb_errors();
       "random": test_random();
       "geometries": test_geometries();
+      "overrun": test_overrun();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(20);
