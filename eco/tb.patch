--- a/tb/bpa_tb.sv
+++ b/tb/bpa_tb.sv
@@ -29,6 +29,11 @@
   localparam int STATUS_RESYNC = 3;
   localparam int STATUS_GEOMETRY_READY = 8;
 
+  localparam int CTRL_RUN = 0;
+  localparam int CTRL_HALT = 1;
+  localparam int FLAG_LINE_ERROR = 1;
+  localparam int FLAG_PULSE_OVERRUN = 3;
+
   localparam int EXPECT_OK = 0;
   localparam int EXPECT_ERROR = 1;
   localparam int EXPECT_EITHER = 2;
@@ -190,11 +195,17 @@
     end
   end
 
+  // a test may lengthen the next half period of apb_clk once, to move its phase against core_clk
+  real apb_delay = 0.0;
+
   initial begin
+    real delay;
     #1ps;
     #(apb_offset * 1ns);
     forever begin
-      #(apb_period / 2.0 * 1ns);
+      delay = apb_delay;
+      apb_delay = 0.0;
+      #((apb_period / 2.0 + delay) * 1ns);
       apb_clk = ~apb_clk;
     end
   end
@@ -249,6 +260,8 @@
   logic [31:0] shadow_pulse_limit;
   logic [31:0] shadow_wave;
   logic [31:0] shadow_geo [6];
+  // flags that a test knows to be set
+  logic [3:0] known_flags;
   bit geo_known [6];
   bit geo_written [6];
   real run_on_ns;
@@ -278,6 +291,7 @@
 
   function automatic void model_core_reset();
     shadow_ctrl = 0;
+    known_flags = 0;
     shadow_irq_enable = 0;
     shadow_tile_pulses = 1;
     shadow_pulse_limit = PULSE_LIMIT;
@@ -611,8 +625,11 @@
       REG_CTRL: begin
         if (request_data[0] && !shadow_ctrl[0] && run_on_ns == NEVER)
           run_on_ns = last_setup_ns;
-        shadow_ctrl = {31'b0, request_data[0]};
+        shadow_ctrl = {30'b0, request_data[1:0]};
+        if (request_data[CTRL_HALT] && (known_flags[FLAG_LINE_ERROR] || known_flags[FLAG_PULSE_OVERRUN]))
+          shadow_ctrl[CTRL_RUN] = 1'b0;
       end
+      REG_IRQ_STATUS: known_flags = known_flags & ~request_data[3:0];
       REG_IRQ_ENABLE: shadow_irq_enable = {28'b0, request_data[3:0]};
       REG_TILE_PULSES: shadow_tile_pulses = {16'b0, request_data[15:0]};
       REG_PULSE_LIMIT: shadow_pulse_limit = {16'b0, request_data[15:0]};
@@ -636,7 +653,7 @@
     expected = 0;
     case (request_address & 12'hFFC)
       REG_ID: begin mask = '1; expected = ID_VALUE; end
-      REG_CTRL: begin mask = 32'h1; expected = shadow_ctrl; end
+      REG_CTRL: begin mask = 32'h3; expected = shadow_ctrl; end
       REG_IRQ_ENABLE: begin mask = 32'hF; expected = shadow_irq_enable; end
       REG_TILE_PULSES: begin mask = 32'hFFFF; expected = shadow_tile_pulses; end
       REG_PULSE_LIMIT: begin mask = 32'hFFFF; expected = shadow_pulse_limit; end
@@ -929,7 +946,7 @@
                                     REG_PULSE_COUNT, REG_TILE_COUNT, REG_LINE_DROPS, REG_LAST_PULSE_CYCLES,
                                     REG_MAX_PULSE_CYCLES, REG_PULSE_LIMIT};
     logic [31:0] values [12] = '{ID_VALUE, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, PULSE_LIMIT};
-    logic [31:0] masks [12] = '{'1, 32'h1, 32'hF, 32'hF, 32'hFFFF, '1, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF,
+    logic [31:0] masks [12] = '{'1, 32'h3, 32'hF, 32'hF, 32'hFFFF, '1, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF,
                                 32'hFFFF};
     for (int i = 0; i < 12; i++)
       read_expect(addresses[i], values[i], masks[i], "value after reset");
@@ -1029,6 +1046,7 @@
     worst = cycles > worst ? cycles : worst;
 
     read_expect(REG_TILE_COUNT, 3, 32'hFFFF, "TILE_COUNT");
+    read_expect(REG_CTRL, 1, 32'h3, "CTRL after the workload with HALT_ON_ERROR clear");
     read_expect(REG_IRQ_STATUS, 0, 32'h8, "PULSE_OVERRUN after the workload at the reset limit");
     check_irq(4'b0001);
     reg_write(REG_IRQ_STATUS, 1);
@@ -1086,14 +1104,23 @@
       push(random_geometry(wave));
     wait_tiles(1);
 
-    // apb reset alone with the tile's interrupt pending
+    // HALT_ON_ERROR set through the resets, with a limit that no random geometry reaches
+    reg_write(REG_PULSE_LIMIT, 16'hFFFF);
+    reg_write(REG_CTRL, 3);
+
+    // apb reset alone with the tile's interrupt pending, and CTRL read in the first cycle after it
     check_irq(4'b0001, 4'b0001);
     @(negedge apb_clk);
     apb_reset();
-    repeat (5) @(posedge apb_clk);
-    #1ns;
-    if (apb_irq !== 1'b1)
-      fail("apb_irq low after the fifth apb_clk edge out of the APB reset, with TILE_DONE pending");
+    fork
+      begin
+        repeat (5) @(posedge apb_clk);
+        #1ns;
+        if (apb_irq !== 1'b1)
+          fail("apb_irq low after the fifth apb_clk edge out of the APB reset, with TILE_DONE pending");
+      end
+      read_expect(REG_CTRL, 3, 32'h3, "CTRL in the first cycle after an APB reset alone");
+    join
     push(random_geometry(wave));
 
     // core reset alone in the second tile, mid-line, with a write in flight
@@ -1118,6 +1145,8 @@
     // traffic again: the rest of the cut line is dropped
     send_random_lines(3);
     configure(2, 1);
+    reg_write(REG_PULSE_LIMIT, 16'hFFFF);
+    reg_write(REG_CTRL, 3);
     plan_tiles('{2});
     wave = random_wave();
     push(random_geometry(wave));
@@ -1138,13 +1167,14 @@
         apb_reset();
         @(negedge apb_clk);
         reg_read(REG_ID, data, EXPECT_OK);
+        read_expect(REG_CTRL, 3, 32'h3, "CTRL just after an APB reset alone in a pulse");
       end
     join
     apb_access(1'b0, REG_IRQ_ENABLE, 32'h0, data, EXPECT_OK);
     if (data[3:0] != 4'h1 && data[3:0] != 4'h2)
       fail($sformatf("IRQ_ENABLE %h after an APB reset in its write", data[3:0]));
     shadow_irq_enable = {28'b0, data[3:0]};
-    read_expect(REG_CTRL, 1, 32'h1, "CTRL kept through the APB reset");
+    read_expect(REG_CTRL, 3, 32'h3, "CTRL kept through the APB reset");
     read_expect(REG_TILE_PULSES, 2, 32'hFFFF, "TILE_PULSES kept through the APB reset");
     read_expect(REG_WAVE_RATIO, wave, '1, "WAVE_RATIO kept through the APB reset");
     read_expect(REG_GEO_R0, 32'h0011_2233, '1, "GEO_R0 kept through the APB reset");
@@ -1217,7 +1247,7 @@
           end
         join
         wait_apb_window();
-        read_expect(REG_CTRL, 0, 32'h1, $sformatf("CTRL after a core reset %0d steps into a write", offset));
+        read_expect(REG_CTRL, 0, 32'h3, $sformatf("CTRL after a core reset %0d steps into a write", offset));
         read_status(status);
         if (took_effect() && status[8:4] != 0)
           fail($sformatf("STATUS %h after a core reset %0d steps into a push", status, offset));
@@ -1991,6 +2021,416 @@
                                                        data[15:0]));
   endtask
 
+  // halt on error
+  // a test that holds every pulse names the line whose end fills the second half, and rl_ready must stay low
+  // from the cycle after that line's last beat
+  int full_line = -1;
+  int full_line_failures = 0;
+
+  always @(negedge core_clk)
+    if (checks_on && full_line >= 0 && formed_count > full_line && now_ns() > line_done_ns[full_line] + 1.0
+        && rl_ready !== 1'b0) begin
+      full_line_failures++;
+      if (full_line_failures == 1)
+        fail($sformatf("rl_ready %b with both halves full since line %0d ended at %0.1f ns", rl_ready, full_line,
+                       line_done_ns[full_line]));
+    end
+
+  function automatic void expect_halt_event(input int flag);
+    known_flags[flag] = 1'b1;
+    if (shadow_ctrl[CTRL_HALT])
+      shadow_ctrl[CTRL_RUN] = 1'b0;
+  endfunction
+
+  task automatic wait_flag(input int flag, input string what);
+    logic [31:0] flags;
+    for (int i = 0; i < 400; i++) begin
+      reg_read(REG_IRQ_STATUS, flags);
+      if (took_effect() && flags[flag])
+        return;
+    end
+    fail($sformatf("IRQ_STATUS bit %0d never set %s", flag, what));
+  endtask
+
+  task automatic wait_lines(input int count);
+    for (int i = 0; i < 8000 && formed_count < count; i++)
+      @(negedge core_clk);
+    if (formed_count < count)
+      fail($sformatf("%0d lines formed, expected %0d", formed_count, count));
+  endtask
+
+  // STATUS polled through a window in which no pulse may start, so the queue and the coefficients in the lanes
+  // stay as they are, the loaded lines can only grow in number, and PULSE_COUNT does not move
+  task automatic expect_held(input int cycles, input string what);
+    logic [31:0] first;
+    logic [31:0] status;
+    logic [31:0] pulses;
+    longint last_cycle;
+    last_cycle = core_cycle + cycles;
+    reg_read(REG_PULSE_COUNT, pulses);
+    read_status(first);
+    if (took_effect() && first[STATUS_PULSE_ACTIVE])
+      fail($sformatf("STATUS %h %s: a pulse is active", first, what));
+    while (core_cycle < last_cycle) begin
+      read_status(status);
+      if (took_effect() && (status[STATUS_PULSE_ACTIVE] || status[8] != first[8] || status[5:4] != first[5:4]
+                            || status[7:6] < first[7:6])) begin
+        fail($sformatf("STATUS %h after %h %s: a pulse started or a record or line was taken", status, first, what));
+        break;
+      end
+    end
+    read_expect(REG_PULSE_COUNT, pulses, 32'hFFFF, $sformatf("PULSE_COUNT %s", what));
+  endtask
+
+  // HALT_ON_ERROR written and read back at phases of apb_clk a quarter nanosecond apart over the core period
+  localparam int PHASE_STEPS = 50;
+
+  function automatic real core_phase(real time_ns);
+    real offset;
+    offset = time_ns - core_period / 2.0;
+    return offset - core_period * $floor(offset / core_period);
+  endfunction
+
+  // from just after a rising edge of apb_clk, the next access's first rising edge comes at the given phase after
+  // a rising edge of core_clk
+  task automatic shift_apb_phase(input real phase);
+    real current;
+    @(posedge apb_clk);
+    current = core_phase(now_ns() + apb_period);
+    apb_delay = phase - current;
+    if (apb_delay < 0.0)
+      apb_delay += core_period;
+  endtask
+
+  task automatic halt_phases();
+    logic [31:0] value;
+    logic [31:0] cleared;
+    real phase;
+    for (int i = 0; i < PHASE_STEPS; i++) begin
+      phase = core_period * real'(i) / real'(PHASE_STEPS);
+      value = i % 2 == 0 ? 32'h2 : 32'h3;
+      cleared = i % 2 == 0 ? 32'h1 : 32'h0;
+      shift_apb_phase(phase);
+      reg_write(REG_CTRL, value);
+      read_expect(REG_CTRL, value, 32'h3, $sformatf("HALT_ON_ERROR written at phase %0.2f ns", phase));
+      shift_apb_phase(phase);
+      reg_write(REG_CTRL, cleared);
+      read_expect(REG_CTRL, cleared, 32'h3, $sformatf("HALT_ON_ERROR cleared at phase %0.2f ns", phase));
+    end
+    $display("halt: HALT_ON_ERROR set and cleared at %0d phases of apb_clk, %0.2f ns apart", PHASE_STEPS,
+             core_period / real'(PHASE_STEPS));
+  endtask
+
+  // an event in the cycle in which the core takes a CTRL write that sets RUN: each trial starts from a core reset
+  // with apb_clk at one phase, and ends a malformed line of one beat a cycle later than the last, so that the
+  // steps pass the cycle in which the write is taken
+  localparam int TRIAL_FIRST_STEP = 2;
+  localparam int TRIAL_STEPS = 12;
+
+  task automatic wait_trial_phase(input real phase);
+    for (int i = 0; i < 10; i++) begin
+      @(posedge apb_clk);
+      if (core_phase(now_ns()) > phase - 0.01 && core_phase(now_ns()) < phase + 0.01)
+        return;
+    end
+    fail($sformatf("apb_clk never rose at %0.2f ns after core_clk", phase));
+  endtask
+
+  task automatic halt_write_trial(input logic [31:0] previous, input logic [31:0] written, input int step,
+                                  input real phase);
+    beat_t beat;
+    logic [31:0] outcome;
+    core_reset();
+    wait_apb_window();
+    send_line(random_line(), LINE_EARLY, 0);
+    reg_write(REG_CTRL, previous);
+    wait_trial_phase(phase);
+    fork
+      reg_write(REG_CTRL, written);
+      begin
+        repeat (step) @(posedge core_clk);
+        beat.data = {random32(), random32()};
+        beat.last = 1'b1;
+        beat_queue.push_back(beat);
+      end
+    join
+    wait_lines(1);
+    // whichever comes first, HALT_ON_ERROR takes the written value, and with it set the flag leaves RUN clear
+    outcome = written[CTRL_HALT] ? 32'h2 : written;
+    shadow_ctrl = outcome;
+    known_flags[FLAG_LINE_ERROR] = 1'b1;
+    read_expect(REG_CTRL, outcome, 32'h3, $sformatf("CTRL after a write of %0d from %0d and a line error at step %0d",
+                                                   written, previous, step));
+    read_expect(REG_IRQ_STATUS, 32'h2, 32'hF, "IRQ_STATUS after a line error in a CTRL write");
+  endtask
+
+  task automatic halt_write_trials();
+    real phase;
+    @(posedge apb_clk);
+    phase = core_phase(now_ns());
+    for (int step = TRIAL_FIRST_STEP; step < TRIAL_FIRST_STEP + TRIAL_STEPS; step++) begin
+      halt_write_trial(32'h2, 32'h3, step, phase);
+      halt_write_trial(32'h0, 32'h3, step, phase);
+      halt_write_trial(32'h2, 32'h1, step, phase);
+    end
+    $display("halt: CTRL writes met by a line error at %0d steps from apb_clk at %0.2f ns after core_clk",
+             TRIAL_STEPS, phase);
+  endtask
+
+  // a clear of LINE_ERROR met by a second malformed line at the same steps: the flag reads clear only where the
+  // event came first, and a write of RUN then sets RUN exactly where the flag reads clear
+  task automatic halt_clear_trial(input int step, input real phase, output bit flag);
+    beat_t beat;
+    logic [31:0] flags;
+    core_reset();
+    wait_apb_window();
+    send_line(random_line(), LINE_EARLY, 0);
+    reg_write(REG_IRQ_ENABLE, 32'h2);
+    reg_write(REG_CTRL, 3);
+    send_line(random_line(), LINE_EARLY, 0);
+    wait_lines(1);
+    expect_halt_event(FLAG_LINE_ERROR);
+    wait_trial_phase(phase);
+    fork
+      reg_write(REG_IRQ_STATUS, 32'h2);
+      begin
+        repeat (step) @(posedge core_clk);
+        beat.data = {random32(), random32()};
+        beat.last = 1'b1;
+        beat_queue.push_back(beat);
+      end
+    join
+    wait_lines(2);
+    reg_read(REG_IRQ_STATUS, flags);
+    flag = flags[FLAG_LINE_ERROR];
+    known_flags[FLAG_LINE_ERROR] = flag;
+    reg_write(REG_CTRL, 3);
+    read_expect(REG_CTRL, flag ? 32'h2 : 32'h3, 32'h3, $sformatf("CTRL after a write of RUN with LINE_ERROR %0d", flag));
+  endtask
+
+  task automatic halt_clear_trials();
+    real phase;
+    bit flag;
+    int first_set;
+    bit seen_clear;
+    @(posedge apb_clk);
+    phase = core_phase(now_ns());
+    first_set = -1;
+    seen_clear = 1'b0;
+    for (int step = TRIAL_FIRST_STEP; step < TRIAL_FIRST_STEP + TRIAL_STEPS; step++) begin
+      halt_clear_trial(step, phase, flag);
+      if (!flag && first_set >= 0)
+        fail($sformatf("LINE_ERROR read clear at step %0d, after it stayed set at step %0d", step, first_set));
+      if (flag && first_set < 0)
+        first_set = step;
+      seen_clear |= !flag;
+    end
+    if (first_set < 0 || !seen_clear)
+      fail("the steps of the second line error never passed the cycle of the clear");
+    $display("halt: LINE_ERROR cleared with a line error at %0d steps stayed set from step %0d", TRIAL_STEPS, first_set);
+  endtask
+
+  // an overrun clears RUN at the edge that sets its flag: RUN is written with a pulse ready and read back at once,
+  // and each step of the limit moves the event by a cycle against that read; the first limit at which IRQ_STATUS
+  // reads without the flag must be the first at which CTRL reads RUN still set
+  localparam int EDGE_LIMITS = 64;
+
+  task automatic overrun_edge_trial(input int limit, input logic [11:0] address, input record_t record,
+                                    input real phase, output bit flagged);
+    logic [31:0] data;
+    logic [31:0] status;
+    bit ready;
+    reg_write(REG_PULSE_LIMIT, limit);
+    push(record);
+    ready = 1'b0;
+    for (int i = 0; i < 400 && !ready; i++) begin
+      read_status(status);
+      ready = took_effect() && !status[STATUS_PULSE_ACTIVE] && status[STATUS_GEOMETRY_READY] && status[7:6] != 0;
+    end
+    if (!ready)
+      fail($sformatf("STATUS %h: the pulse for a limit of %0d never had its line and coefficients", status, limit));
+    wait_trial_phase(phase);
+    reg_write(REG_CTRL, 3);
+    apb_access(1'b0, address, 32'h0, data, EXPECT_OK);
+    flagged = address == REG_IRQ_STATUS ? data[FLAG_PULSE_OVERRUN] : !data[CTRL_RUN];
+    wait_flag(FLAG_PULSE_OVERRUN, $sformatf("in a pulse over a limit of %0d", limit));
+    expect_halt_event(FLAG_PULSE_OVERRUN);
+    wait_status(STATUS_PULSE_ACTIVE, 1'b0);
+    reg_write(REG_IRQ_STATUS, 8);
+  endtask
+
+  task automatic overrun_edge_trials(input logic [31:0] wave);
+    record_t record;
+    real phase;
+    bit flagged;
+    int low;
+    int high;
+    int middle;
+    record = strip(300.0, 0.25, 1.0e-5, wave);
+    reg_write(REG_CTRL, 2);
+    reg_write(REG_TILE_PULSES, 10);
+    send_random_lines(10);
+    plan_tiles('{10});
+    @(posedge apb_clk);
+    phase = core_phase(now_ns());
+
+    // the flag by a binary search over the limit, from a limit at which the read follows the event to one at
+    // which it comes first
+    low = 0;
+    high = EDGE_LIMITS;
+    overrun_edge_trial(low, REG_IRQ_STATUS, record, phase, flagged);
+    if (!flagged)
+      fail($sformatf("PULSE_OVERRUN not yet read set with a limit of %0d", low));
+    overrun_edge_trial(high, REG_IRQ_STATUS, record, phase, flagged);
+    if (flagged)
+      fail($sformatf("PULSE_OVERRUN read set already with a limit of %0d", high));
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      overrun_edge_trial(middle, REG_IRQ_STATUS, record, phase, flagged);
+      if (flagged)
+        low = middle;
+      else
+        high = middle;
+    end
+
+    // RUN by the same reads of CTRL on either side of that limit
+    overrun_edge_trial(low, REG_CTRL, record, phase, flagged);
+    if (!flagged)
+      fail($sformatf("RUN read set with a limit of %0d, at which PULSE_OVERRUN reads set", low));
+    overrun_edge_trial(high, REG_CTRL, record, phase, flagged);
+    if (flagged)
+      fail($sformatf("RUN read clear with a limit of %0d, at which PULSE_OVERRUN does not yet read set", high));
+    $display("halt: PULSE_OVERRUN and RUN first read at their reset values with a limit of %0d", high);
+
+    // the drain of the tile, with the halt ended
+    reg_write(REG_PULSE_LIMIT, 16'hFFFF);
+    reg_write(REG_CTRL, 1);
+  endtask
+
+  task automatic test_halt();
+    logic [31:0] wave;
+    logic [31:0] data;
+    record_t records [$];
+    start_up();
+    wave = random_wave();
+    reg_write(REG_IRQ_ENABLE, 32'hA);
+
+    // HALT_ON_ERROR at every phase of apb_clk
+    halt_phases();
+
+    // a refused push sets PUSH_ERROR and does not halt
+    reg_write(REG_TILE_PULSES, 1);
+    reg_write(REG_CTRL, 3);
+    push_staged(EXPECT_ERROR);
+    check_irq(4'b0100);
+    read_expect(REG_CTRL, 3, 32'h3, "CTRL after a refused push with HALT_ON_ERROR set");
+    send_random_lines(1);
+    plan_tiles('{1});
+    push(random_geometry(wave));
+    wait_tiles(1);
+    reg_write(REG_IRQ_STATUS, 5);
+
+    // a malformed line halts with its void pulse ready: no pulse starts and no record is taken
+    reg_write(REG_TILE_PULSES, 4);
+    plan_tiles('{4});
+    for (int p = 0; p < 3; p++)
+      push(random_geometry(wave));
+    wait_status(STATUS_GEOMETRY_READY, 1'b1);
+    send_line(random_line(), LINE_EARLY, 100);
+    wait_lines(2);
+    wait_flag(FLAG_LINE_ERROR, "after a malformed line");
+    expect_halt_event(FLAG_LINE_ERROR);
+    read_expect(REG_CTRL, 2, 32'h3, "CTRL after a malformed line with HALT_ON_ERROR set");
+    check_irq(4'b0010);
+    expect_held(1500, "after a malformed line halted");
+
+    // a second malformed line ends while RUN is clear, after the first flag was cleared: the write that sets RUN
+    // leaves it clear, and rl_ready falls with both halves full
+    reg_write(REG_IRQ_STATUS, 2);
+    read_expect(REG_CTRL, 2, 32'h3, "CTRL after LINE_ERROR was cleared in the halt");
+    full_line = 2;
+    send_line(random_line(), LINE_EARLY, 200);
+    send_random_lines(2);
+    wait_lines(3);
+    wait_flag(FLAG_LINE_ERROR, "after a malformed line with RUN clear");
+    expect_halt_event(FLAG_LINE_ERROR);
+    reg_write(REG_CTRL, 3);
+    read_expect(REG_CTRL, 2, 32'h3, "CTRL after RUN was written with LINE_ERROR set again");
+    expect_held(1500, "after a write of RUN with LINE_ERROR set again");
+    if (formed_count != 3 || beat_queue.size() != 2 * LINE_BEATS)
+      fail($sformatf("%0d lines formed and %0d beats waiting with both halves full", formed_count, beat_queue.size()));
+    read_expect(REG_LINE_DROPS, 2, 32'hFFFF, "LINE_DROPS after two malformed lines");
+
+    // the flags cleared and RUN set again: the void pulses run with their records and the tile drains whole
+    reg_write(REG_IRQ_STATUS, 2);
+    read_expect(REG_CTRL, 2, 32'h3, "CTRL after the flag was cleared and before RUN was set");
+    full_line = -1;
+    reg_write(REG_CTRL, 3);
+    read_expect(REG_CTRL, 3, 32'h3, "CTRL after the resume");
+    push(random_geometry(wave));
+    wait_tiles(2);
+    read_expect(REG_IRQ_STATUS, 1, 32'hF, "IRQ_STATUS after the tile with two void pulses");
+    reg_write(REG_IRQ_STATUS, 1);
+
+    // HALT_ON_ERROR set in a pulse while LINE_ERROR is already set: RUN clears at once, the pulse runs to its end
+    // and no further pulse starts; a write of RUN with HALT_ON_ERROR clear then ends the halt
+    reg_write(REG_CTRL, 1);
+    reg_write(REG_TILE_PULSES, 3);
+    plan_tiles('{3});
+    send_line(random_line(), LINE_EARLY, 100);
+    send_random_lines(2);
+    for (int p = 0; p < 3; p++)
+      push(random_geometry(wave));
+    wait_flag(FLAG_LINE_ERROR, "after a malformed line with HALT_ON_ERROR clear");
+    known_flags[FLAG_LINE_ERROR] = 1'b1;
+    read_expect(REG_CTRL, 1, 32'h3, "CTRL after a malformed line with HALT_ON_ERROR clear");
+    wait_status(STATUS_PULSE_ACTIVE, 1'b1);
+    reg_write(REG_CTRL, 3);
+    read_expect(REG_CTRL, 2, 32'h3, "CTRL after HALT_ON_ERROR was set with LINE_ERROR set");
+    expect_pulse_active("when HALT_ON_ERROR was set");
+    wait_status(STATUS_PULSE_ACTIVE, 1'b0);
+    expect_held(1500, "after HALT_ON_ERROR was set with LINE_ERROR set");
+    reg_write(REG_CTRL, 1);
+    read_expect(REG_CTRL, 1, 32'h3, "CTRL after RUN was written with HALT_ON_ERROR clear and LINE_ERROR set");
+    wait_tiles(3);
+    reg_write(REG_IRQ_STATUS, 3);
+
+    // an overrun halts: the pulse that overruns runs to its end, and the next waits with its line and record
+    reg_write(REG_PULSE_LIMIT, 300);
+    reg_write(REG_CTRL, 3);
+    records = '{random_geometry(wave), random_geometry(wave)};
+    begin_tile(records);
+    wait_status(STATUS_PULSE_ACTIVE, 1'b1);
+    wait_flag(FLAG_PULSE_OVERRUN, "in a pulse over a limit of 300");
+    expect_halt_event(FLAG_PULSE_OVERRUN);
+    read_expect(REG_CTRL, 2, 32'h3, "CTRL after an overrun with HALT_ON_ERROR set");
+    expect_pulse_active("after the overrun halted");
+    wait_status(STATUS_PULSE_ACTIVE, 1'b0);
+    reg_read(REG_LAST_PULSE_CYCLES, data);
+    if (data[15:0] <= 300)
+      fail($sformatf("the pulse that overran a limit of 300 took %0d cycles", data[15:0]));
+    expect_held(1500, "after an overrun halted");
+    read_expect(REG_PULSE_COUNT, 1, 32'hFFFF, "PULSE_COUNT after an overrun halted the first pulse of two");
+    reg_write(REG_PULSE_LIMIT, 16'hFFFF);
+    reg_write(REG_CTRL, 3);
+    read_expect(REG_CTRL, 2, 32'h3, "CTRL after RUN was written with PULSE_OVERRUN set");
+    expect_held(200, "after a write of RUN with PULSE_OVERRUN set");
+    reg_write(REG_IRQ_STATUS, 8);
+    read_expect(REG_CTRL, 2, 32'h3, "CTRL after PULSE_OVERRUN was cleared in the halt");
+    reg_write(REG_CTRL, 3);
+    wait_tiles(4);
+    reg_write(REG_IRQ_STATUS, 1);
+
+    // the cycle of the overrun's halt
+    overrun_edge_trials(wave);
+    wait_tiles(5);
+    reg_write(REG_IRQ_STATUS, 1);
+
+    // the event and the write in one cycle, and the event and a clear of its flag in one cycle
+    halt_write_trials();
+    halt_clear_trials();
+  endtask
+
   // watchdog
   initial begin
     #2ms;
@@ -2015,6 +2455,11 @@
       "crossing": test_crossing();
       "lines": test_lines();
       "pairs": test_pairs();
+      "pairs_edges": begin
+        test_pairs();
+        test_edges();
+      end
+      "halt": test_halt();
       "edges": test_edges();
       "settings": test_settings();
       "drain": test_drain();
--- a/tb/bpa_tb_halt_probe.sv
+++ b/tb/bpa_tb_halt_probe.sv
@@ -0,0 +1,186 @@
+module bpa_tb_halt_probe (
+  input logic        clock,
+  input logic        reset_n,
+  input logic [9:0]  request_index,
+  input logic        request_write,
+  input logic [31:0] request_wdata,
+  input logic        acknowledge,
+  input logic        run,
+  input logic        line_error,
+  input logic        irq
+);
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam logic [9:0] CTRL_INDEX = 10'd1;
+  localparam logic [9:0] IRQ_STATUS_INDEX = 10'd3;
+  localparam int HISTORY = 64;
+  // line errors are judged this many edges late, once every write that the core took at their edge is known
+  localparam int EVENT_DELAY = 40;
+
+  // edge n is the n-th rising edge of clock since the last reset; a sample at edge n sees the outputs of edge
+  // n - 1 and the inputs that the registers take at edge n
+  longint edge_count = 0;
+  logic run_after [HISTORY];
+  logic irq_after [HISTORY];
+  bit event_at [HISTORY];
+  real edge_ns [HISTORY];
+  logic line_error_before = 1'b0;
+  logic acknowledge_before = 1'b0;
+
+  // writes of CTRL by the edge of their acknowledge, which follows the edge that took them by a fixed lag; the
+  // writes of RUN = 1 with HALT_ON_ERROR = 0 measure it, since those set RUN at their own edge whatever the flags
+  int lag = -1;
+  int calibrations = 0;
+  longint write_acknowledged [$];
+  logic [1:0] write_value [$];
+  bit halt = 1'b0;
+
+  // clears of LINE_ERROR by the edge of their acknowledge
+  longint clear_acknowledged [$];
+
+  // coincident writes by HALT_ON_ERROR ahead of the write and the value written
+  int coincident [2][4];
+  int coincident_clears = 0;
+  int events_judged = 0;
+
+  function automatic int slot(longint edge_number);
+    return int'(edge_number % HISTORY);
+  endfunction
+
+  function automatic void report(string message);
+    $error("%0.3f ns: halt probe: %s", $realtime / 1ns, message);
+  endfunction
+
+  // the edge at which run last rose in the window that ends at edge last, or -1
+  function automatic longint run_rise(longint last, int window);
+    for (longint e = last; e > last - window && e > 1; e--)
+      if (run_after[slot(e)] === 1'b1 && run_after[slot(e - 1)] === 1'b0)
+        return e;
+    return -1;
+  endfunction
+
+  function automatic void learn_write(longint acknowledged, logic [1:0] value);
+    longint rise;
+    rise = run_rise(acknowledged, 24);
+    if (value == 2'b01 && rise >= 0 && acknowledged > 24 && run_after[slot(acknowledged - 24)] === 1'b0) begin
+      calibrations++;
+      if (lag < 0)
+        lag = int'(acknowledged - rise);
+      else if (acknowledged - rise != lag)
+        report($sformatf("a write of RUN = 1 acknowledged %0d edges after RUN rose, not %0d", acknowledged - rise, lag));
+    end
+    write_acknowledged.push_back(acknowledged);
+    write_value.push_back(value);
+  endfunction
+
+  // HALT_ON_ERROR after edge e, and the write that the core took at e, if any
+  function automatic void halt_at(longint e, output bit next, output bit previous, output bit written,
+                                  output logic [1:0] value);
+    written = 1'b0;
+    value = 2'b00;
+    while (write_acknowledged.size() > 0 && write_acknowledged[0] - lag < e) begin
+      halt = write_value[0][1];
+      void'(write_acknowledged.pop_front());
+      void'(write_value.pop_front());
+    end
+    previous = halt;
+    if (write_acknowledged.size() > 0 && write_acknowledged[0] - lag == e) begin
+      written = 1'b1;
+      value = write_value[0];
+      halt = value[1];
+      void'(write_acknowledged.pop_front());
+      void'(write_value.pop_front());
+    end
+    next = halt;
+  endfunction
+
+  // whether a clear of LINE_ERROR was taken at edge e
+  function automatic bit clear_at(longint e);
+    while (clear_acknowledged.size() > 0 && clear_acknowledged[0] - lag < e)
+      void'(clear_acknowledged.pop_front());
+    return clear_acknowledged.size() > 0 && clear_acknowledged[0] - lag == e;
+  endfunction
+
+  always @(posedge clock or negedge reset_n) begin
+    bit next;
+    bit previous;
+    bit written;
+    logic [1:0] value;
+    longint e;
+    if (!reset_n) begin
+      edge_count = 0;
+      write_acknowledged.delete();
+      clear_acknowledged.delete();
+      write_value.delete();
+      halt = 1'b0;
+      line_error_before = 1'b0;
+      acknowledge_before = 1'b0;
+      foreach (run_after[i]) begin
+        run_after[i] = 1'bx;
+        irq_after[i] = 1'bx;
+        event_at[i] = 1'b0;
+      end
+    end else begin
+      edge_count++;
+      edge_ns[slot(edge_count)] = $realtime / 1ns;
+      run_after[slot(edge_count - 1)] = run;
+      irq_after[slot(edge_count - 1)] = irq;
+      event_at[slot(edge_count)] = line_error === 1'b1 && line_error_before !== 1'b1;
+      line_error_before = line_error;
+
+      if (acknowledge === 1'b1 && acknowledge_before !== 1'b1 && request_write === 1'b1 && request_index == CTRL_INDEX)
+        learn_write(edge_count - 1, request_wdata[1:0]);
+      if (acknowledge === 1'b1 && acknowledge_before !== 1'b1 && request_write === 1'b1
+          && request_index == IRQ_STATUS_INDEX && request_wdata[1] === 1'b1)
+        clear_acknowledged.push_back(edge_count - 1);
+      acknowledge_before = acknowledge;
+
+      // a line error with HALT_ON_ERROR set after its edge clears RUN at that edge; a write of RUN = 1 with
+      // HALT_ON_ERROR = 0 in that cycle sets it
+      e = edge_count - EVENT_DELAY;
+      if (lag >= 0 && e > 1 && event_at[slot(e)]) begin
+        halt_at(e, next, previous, written, value);
+        events_judged++;
+        if (written) begin
+          coincident[previous][value]++;
+          $display("halt probe: CTRL write of %0d with HALT_ON_ERROR at %0d, taken at the edge of a line error, %0.1f ns",
+                   value, previous, edge_ns[slot(e)]);
+        end
+        if (next && run_after[slot(e)] !== 1'b0)
+          report($sformatf("RUN %b after the edge of a line error with HALT_ON_ERROR set, %0d edges ago", run_after[slot(e)],
+                           EVENT_DELAY));
+        if (written && !value[1] && value[0] && run_after[slot(e)] !== 1'b1)
+          report($sformatf("RUN %b after a write of RUN = 1 with HALT_ON_ERROR = 0 at the edge of a line error",
+                           run_after[slot(e)]));
+
+        // a clear in the cycle of the event leaves the flag set, so an enabled flag keeps the request high
+        if (clear_at(e) && irq_after[slot(e - 1)] === 1'b1) begin
+          coincident_clears++;
+          $display("halt probe: clear of LINE_ERROR taken at the edge of a line error, %0.1f ns", edge_ns[slot(e)]);
+          for (int k = 0; k < 4; k++)
+            if (irq_after[slot(e + k)] !== 1'b1)
+              report($sformatf("interrupt request %b %0d edges after a clear of LINE_ERROR in the cycle of a line error",
+                               irq_after[slot(e + k)], k));
+        end
+      end else if (lag >= 0 && e > 1) begin
+        halt_at(e, next, previous, written, value);
+        void'(clear_at(e));
+      end
+    end
+  end
+
+  final begin
+    $display("halt probe: %0d CTRL writes measured the acknowledge at %0d edges after the write, %0d line errors judged",
+             calibrations, lag, events_judged);
+    $display("halt probe: clears of LINE_ERROR at the edge of a line error: %0d", coincident_clears);
+    for (int b = 0; b < 2; b++)
+      for (int v = 0; v < 4; v++)
+        $display("halt probe: writes of %0d with HALT_ON_ERROR at %0d, at the edge of a line error: %0d", v, b,
+                 coincident[b][v]);
+  end
+
+endmodule
+
+bind bpa_registers bpa_tb_halt_probe halt_probe (.*);
