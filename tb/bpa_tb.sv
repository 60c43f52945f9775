module bpa_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bpa_model_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_TILE_PULSES = 12'h014;
  localparam logic [11:0] REG_WAVE_RATIO = 12'h018;
  localparam logic [11:0] REG_PUSH = 12'h01C;
  localparam logic [11:0] REG_GEO_R0 = 12'h020;
  localparam logic [11:0] REG_PULSE_COUNT = 12'h038;
  localparam logic [11:0] REG_TILE_COUNT = 12'h03C;
  localparam logic [11:0] REG_LINE_DROPS = 12'h040;
  localparam logic [11:0] REG_LAST_PULSE_CYCLES = 12'h044;
  localparam logic [11:0] REG_MAX_PULSE_CYCLES = 12'h048;
  localparam logic [11:0] REG_PULSE_LIMIT = 12'h04C;
  // the define has no default, so that a configuration that leaves it out fails to compile
  localparam logic [31:0] ID_VALUE = {24'h4250_01, 8'(`BPA_EXPECTED_REVISION)};

  localparam int STATUS_TILE_ACTIVE = 0;
  localparam int STATUS_PULSE_ACTIVE = 1;
  localparam int STATUS_DRAINING = 2;
  localparam int STATUS_RESYNC = 3;
  localparam int STATUS_GEOMETRY_READY = 8;

  localparam int CTRL_RUN = 0;
  localparam int CTRL_HALT = 1;
  localparam int FLAG_LINE_ERROR = 1;
  localparam int FLAG_PULSE_OVERRUN = 3;

  localparam int EXPECT_OK = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_EITHER = 2;

  localparam int LINE_GOOD = 0;
  localparam int LINE_EARLY = 1;
  localparam int LINE_LATE = 2;
  localparam int LINE_MISSING = 3;

  localparam int MAX_LINES = 48;
  localparam int MIN_PULSE_CYCLES = 512;
  localparam int UNCONTENDED_PULSE_CYCLES = 525;
  localparam int PULSE_LIMIT = 700;
  localparam real GEOMETRY_ALLOWANCE_NS = 400.0e3;
  localparam real CORE_RESET_NS = 160.0;
  localparam real APB_RESET_NS = 80.0;
  localparam real NEVER = 1.0e18;

  // run setup
  string test_name = "workload";
  int seed = 1;
  real core_period = 12.5;
  real apb_period = 40.0;
  real apb_offset = 3.1;
  logic [63:0] test_state = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] rl_state = 64'h2545_F491_4F6C_DD1D;
  logic [63:0] img_state = 64'hD1B5_4A32_D192_ED03;
  logic [63:0] pt_state = 64'h8CB9_2BA7_2F3D_8DD7;

  int errors = 0;
  int apb_errors;
  real watchdog_deadline_ns = 0.0;
  bit checks_on = 1'b0;
  longint core_cycle = 0;

  // dut ports
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n;
  logic apb_rst_n;
  logic rl_valid = 1'b0;
  logic [63:0] rl_data = '0;
  logic rl_last = 1'b0;
  wire rl_ready;
  wire img_valid;
  logic img_ready = 1'b0;
  wire [63:0] img_data;
  wire img_last;
  logic [127:0] pt_in = '0;
  wire [127:0] pt_out;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;
  wire [10:0] scan_out;

  bpa_top dut (
    .core_clk(core_clk),
    .apb_clk(apb_clk),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(11'b0),
    .scan_out(scan_out),
    .rl_valid(rl_valid),
    .rl_ready(rl_ready),
    .rl_data(rl_data),
    .rl_last(rl_last),
    .img_valid(img_valid),
    .img_ready(img_ready),
    .img_data(img_data),
    .img_last(img_last),
    .pt_in(pt_in),
    .pt_out(pt_out),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq)
  );

  bpa_tb_apb_monitor apb_monitor (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .core_rst_n(core_rst_n),
    .enable(checks_on),
    .psel(apb_psel),
    .penable(apb_penable),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .irq(apb_irq),
    .errors(apb_errors)
  );

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void fail(string message);
    errors++;
    $error("%0.3f ns: %s: %s", now_ns(), test_name, message);
  endfunction

  function automatic real larger(real a, real b);
    return a > b ? a : b;
  endfunction

  // xorshift generators, one per process so that runs repeat in any simulator
  function automatic logic [31:0] next_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[31:0] ^ state[63:32];
  endfunction

  function automatic logic [31:0] random32();
    return next_random(test_state);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random32()) / 4294967296.0;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    // the resets start high, so that their assertion in each test is an edge that every simulator sees
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    for (int i = 0; i < test_name.len(); i++)
      test_state = test_state ^ (64'(test_name[i]) << (8 * (i % 8)));
    test_state = test_state ^ (64'(seed) << 20);
    rl_state = rl_state ^ 64'(seed);
    img_state = img_state ^ (64'(seed) << 3);
    pt_state = pt_state ^ (64'(seed) << 7);
    for (int i = 0; i < 8; i++)
      void'(random32());
    apb_offset = 3.1 + 2.0 * real'(random32() % 16);
    forever begin
      #(core_period / 2.0 * 1ns);
      core_clk = ~core_clk;
    end
  end

  // a test may lengthen the next half period of apb_clk once, to move its phase against core_clk
  real apb_delay = 0.0;

  initial begin
    real delay;
    #1ps;
    #(apb_offset * 1ns);
    forever begin
      delay = apb_delay;
      apb_delay = 0.0;
      #((apb_period / 2.0 + delay) * 1ns);
      apb_clk = ~apb_clk;
    end
  end

  always @(negedge core_clk)
    core_cycle++;

  // reset bookkeeping
  real core_reset_assert_ns = 0.0;
  real core_reset_release_ns = -1.0e9;
  real apb_reset_release_ns = -1.0e9;
  bit core_reset_seen = 1'b0;

  always @(negedge core_rst_n) begin
    core_reset_assert_ns = now_ns();
    core_reset_seen = 1'b1;
    model_core_reset();
  end

  always @(posedge core_rst_n)
    core_reset_release_ns = now_ns();

  always @(posedge apb_rst_n)
    apb_reset_release_ns = now_ns();

  // the outputs fall with the reset itself
  always @(negedge core_rst_n) begin
    #0.5ns;
    if (checks_on && !core_rst_n && (rl_ready !== 1'b0 || img_valid !== 1'b0))
      fail("rl_ready or img_valid did not fall with the core reset");
  end

  always @(negedge apb_rst_n) begin
    #0.5ns;
    if (checks_on && !apb_rst_n && (apb_pready !== 1'b0 || apb_irq !== 1'b0))
      fail("apb_pready or apb_irq did not fall with the APB reset");
  end

  // rises of apb_irq, timed against the pulse that sets an enabled flag
  int irq_rises = 0;
  real irq_rise_ns = 0.0;

  always @(posedge apb_irq) begin
    irq_rises++;
    irq_rise_ns = now_ns();
  end

  // register shadow
  logic [31:0] shadow_ctrl;
  logic [31:0] shadow_irq_enable;
  logic [31:0] shadow_tile_pulses;
  logic [31:0] shadow_pulse_limit;
  logic [31:0] shadow_wave;
  logic [31:0] shadow_geo [6];
  // flags that a test knows to be set
  logic [3:0] known_flags;
  bit geo_known [6];
  bit geo_written [6];
  real run_on_ns;

  // scoreboard
  bin_t line_store [MAX_LINES][LINE_BINS];
  bit line_void [MAX_LINES];
  real line_done_ns [MAX_LINES];
  int formed_count;
  record_t pushed_records [$];
  real push_ns [$];
  int tile_plan [$];
  int plan_history [$];
  real drain_done_ns [$];
  int tile_base;
  int drain_index;
  int tiles_drained;
  int pixels_taken;
  int mismatches;
  int expected_line_drops;
  tile_model expected_tile;

  // loader seen from the ports
  bit loader_resync;
  bit loader_discard;
  int loader_beat;

  function automatic void model_core_reset();
    shadow_ctrl = 0;
    known_flags = 0;
    shadow_irq_enable = 0;
    shadow_tile_pulses = 1;
    shadow_pulse_limit = PULSE_LIMIT;
    shadow_wave = 0;
    foreach (geo_known[i]) begin
      geo_known[i] = 1'b0;
      geo_written[i] = 1'b0;
      shadow_geo[i] = 0;
    end
    run_on_ns = NEVER;
    formed_count = 0;
    pushed_records.delete();
    push_ns.delete();
    tile_plan.delete();
    plan_history.delete();
    drain_done_ns.delete();
    tile_base = 0;
    drain_index = 0;
    tiles_drained = 0;
    expected_line_drops = 0;
    loader_resync = 1'b1;
    loader_discard = 1'b0;
    loader_beat = 0;
  endfunction

  function automatic void plan_tiles(int sizes [$]);
    foreach (sizes[i]) begin
      tile_plan.push_back(sizes[i]);
      plan_history.push_back(sizes[i]);
    end
  endfunction

  // earliest end of pulse index from what the ports have shown
  function automatic real pulse_end_bound(int index);
    real finish;
    real start;
    int tile;
    int next_first;
    finish = -NEVER;
    tile = 0;
    next_first = 0;
    for (int p = 0; p <= index; p++) begin
      if (p >= formed_count || p >= pushed_records.size())
        return NEVER;
      start = larger(line_done_ns[p] + core_period, push_ns[p]);
      start = larger(start, run_on_ns);
      start = larger(start, finish + core_period);
      if (p == next_first && tile < plan_history.size()) begin
        if (tile > 0) begin
          if (tile - 1 >= drain_done_ns.size())
            return NEVER;
          start = larger(start, drain_done_ns[tile - 1]);
        end
        next_first += plan_history[tile];
        tile++;
      end
      finish = start + real'(MIN_PULSE_CYCLES) * core_period;
    end
    return finish;
  endfunction

  function automatic void finish_line(bit malformed);
    if (formed_count >= MAX_LINES) begin
      fail("bench line store full");
      return;
    end
    line_void[formed_count] = malformed;
    line_done_ns[formed_count] = now_ns();
    formed_count++;
    loader_beat = 0;
    if (malformed && expected_line_drops < 65535)
      expected_line_drops++;
  endfunction

  function automatic void loader_accept(logic [63:0] data, logic last);
    real bound;
    if (loader_resync || loader_discard) begin
      if (last) begin
        loader_resync = 1'b0;
        loader_discard = 1'b0;
      end
      return;
    end

    if (loader_beat == 0 && formed_count >= 2) begin
      bound = pulse_end_bound(formed_count - 2);
      if (now_ns() < bound)
        fail($sformatf("rl beat taken for line %0d with no free half: pulse %0d cannot have ended before %0.1f ns",
                       formed_count, formed_count - 2, bound));
    end

    if (formed_count < MAX_LINES) begin
      line_store[formed_count][2 * loader_beat] = data[31:0];
      line_store[formed_count][2 * loader_beat + 1] = data[63:32];
    end

    if (last && loader_beat != LINE_BEATS - 1)
      finish_line(1'b1);
    else if (loader_beat == LINE_BEATS - 1) begin
      finish_line(!last);
      loader_discard = !last;
    end else
      loader_beat++;
  endfunction

  // range line driver
  typedef struct {
    logic [63:0] data;
    logic last;
  } beat_t;

  beat_t beat_queue [$];
  int rl_gap_percent = 0;
  bit rl_withdraw = 1'b0;
  logic core_rst_sampled = 1'b0;
  logic core_rst_n_settled = 1'b1;

  always @(core_rst_n)
    core_rst_n_settled <= core_rst_n;

  always @(negedge core_clk) begin
    if (checks_on) begin
      // a reset that falls on this edge has not yet reached the flops here
      if (!core_rst_n && core_rst_n_settled)
        ;
      else if (!core_rst_n && rl_ready !== 1'b0)
        fail("rl_ready high in core reset");
      if (core_rst_n && !core_rst_sampled && rl_ready !== 1'b0)
        fail("rl_ready high in the first cycle after the core reset");
      if (core_rst_n && $isunknown(rl_ready))
        fail("rl_ready unknown");
    end

    if (beat_queue.size() > 0 && ((rl_valid && !rl_withdraw) || next_random(rl_state) % 100 >= 32'(rl_gap_percent))) begin
      rl_valid = 1'b1;
      rl_data = beat_queue[0].data;
      rl_last = beat_queue[0].last;
    end else begin
      rl_valid = 1'b0;
      rl_data = {next_random(rl_state), next_random(rl_state)};
      rl_last = next_random(rl_state) % 2 == 0;
    end

    if (rl_valid && rl_ready === 1'b1 && core_rst_n) begin
      if (checks_on)
        loader_accept(rl_data, rl_last);
      void'(beat_queue.pop_front());
    end
    core_rst_sampled = core_rst_n;
  end

  // image drain
  int img_ready_percent = 100;
  bit img_hold_low = 1'b0;
  bit img_waiting = 1'b0;
  logic [63:0] img_data_before;
  logic img_last_before;

  function automatic void build_expected_tile();
    int size;
    size = tile_plan[0];
    if (size == 0)
      size = 1;
    expected_tile = new();
    for (int p = tile_base; p < tile_base + size; p++) begin
      if (p >= formed_count || p >= pushed_records.size()) begin
        fail($sformatf("tile %0d drained with %0d lines and %0d records, short of pulse %0d",
                       tiles_drained, formed_count, pushed_records.size(), p));
        break;
      end
      expected_tile.add_pulse(line_store[p], pushed_records[p], line_void[p]);
    end
    mismatches = 0;
  endfunction

  function automatic void image_pixel(logic [63:0] data, logic last);
    logic [63:0] expected;
    if (drain_index == 0) begin
      if (tile_plan.size() == 0) begin
        fail($sformatf("pixel %h drained with no tile expected", data));
        return;
      end
      build_expected_tile();
    end

    expected = expected_tile.image(drain_index);
    if (data !== expected) begin
      mismatches++;
      if (mismatches <= 8)
        fail($sformatf("tile %0d pixel %0d (lane %0d pixel %0d): expected I %h Q %h, seen I %h Q %h",
                       tiles_drained, drain_index, drain_index % 4, drain_index / 4,
                       expected[31:0], expected[63:32], data[31:0], data[63:32]));
    end
    if (last !== (drain_index == TILE_PIXELS - 1))
      fail($sformatf("img_last %b at pixel %0d", last, drain_index));

    pixels_taken++;
    drain_index++;
    if (drain_index == TILE_PIXELS) begin
      if (mismatches > 0)
        fail($sformatf("tile %0d had %0d wrong pixels", tiles_drained, mismatches));
      drain_index = 0;
      tile_base += tile_plan[0] == 0 ? 1 : tile_plan[0];
      void'(tile_plan.pop_front());
      drain_done_ns.push_back(now_ns());
      tiles_drained++;
    end
  endfunction

  // the first pixel of a drain, which follows the last accumulator write of the tile's last pulse
  real drain_start_ns = 0.0;

  always @(posedge img_valid)
    if (drain_index == 0)
      drain_start_ns = now_ns();

  always @(negedge core_clk) begin
    if (checks_on) begin
      if (!core_rst_n && img_valid !== 1'b0)
        fail("img_valid high in core reset");
      if (core_rst_n && $isunknown(img_valid))
        fail("img_valid unknown");
      if (img_waiting && core_rst_n && !core_reset_seen) begin
        if (img_valid !== 1'b1)
          fail("img_valid fell before the pixel was taken");
        else if (img_data !== img_data_before || img_last !== img_last_before)
          fail("img_data or img_last changed while waiting for img_ready");
      end
    end
    core_reset_seen = 1'b0;

    img_ready = !img_hold_low && next_random(img_state) % 100 < 32'(img_ready_percent);
    img_waiting = img_valid === 1'b1 && !img_ready && core_rst_n;
    img_data_before = img_data;
    img_last_before = img_last;
    if (img_valid === 1'b1 && img_ready && core_rst_n && checks_on)
      image_pixel(img_data, img_last);
  end

  // pass-through, two cycles in every state of the resets
  logic [127:0] pt_sent [2];
  int pt_samples = 0;

  always @(negedge core_clk) begin
    if (pt_samples >= 2 && pt_out !== pt_sent[1])
      fail($sformatf("pt_out %h, expected %h from two cycles before", pt_out, pt_sent[1]));
    pt_sent[1] = pt_sent[0];
    pt_in = {next_random(pt_state), next_random(pt_state), next_random(pt_state), next_random(pt_state)};
    pt_sent[0] = pt_in;
    if (pt_samples < 2)
      pt_samples++;
  end

  // expected outcome of an access for the core reset history
  function automatic int reset_expectation(real setup_ns, real end_ns);
    bit in_reset;
    in_reset = core_reset_assert_ns > core_reset_release_ns;
    if (core_reset_assert_ns <= setup_ns && (in_reset || core_reset_release_ns >= setup_ns - 2.0 * apb_period))
      return EXPECT_ERROR;
    if (core_reset_assert_ns >= setup_ns && core_reset_assert_ns <= end_ns - 4.0 * apb_period)
      return EXPECT_ERROR;
    if (!in_reset && core_reset_assert_ns < setup_ns && core_reset_release_ns < setup_ns - 8.0 * apb_period)
      return EXPECT_OK;
    return EXPECT_EITHER;
  endfunction

  function automatic bit mapped(logic [11:0] address);
    return address[11:2] <= 10'h013;
  endfunction

  // apb master: one engine process runs every access, so that its checks exist once
  localparam int MODE_RAW = 0;
  localparam int MODE_CHECKED = 1;
  localparam int MODE_REGISTER = 2;

  real last_setup_ns;
  bit last_error;
  bit last_completed;
  bit last_reset_hit;
  bit apb_busy = 1'b0;
  int apb_issued = 0;
  int apb_done = 0;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  int request_expectation;
  int request_mode;
  logic [31:0] reply_data;

  task automatic apb_call(input int mode, input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, input int expectation);
    wait (!apb_busy);
    apb_busy = 1'b1;
    request_mode = mode;
    request_write = write;
    request_address = address;
    request_data = wdata;
    request_expectation = expectation;
    apb_issued++;
    wait (apb_done == apb_issued);
    rdata = reply_data;
    apb_busy = 1'b0;
  endtask

  function automatic bit took_effect();
    return last_completed && !last_error && !last_reset_hit;
  endfunction

  function automatic void check_outcome();
    int outcome;
    outcome = reset_expectation(last_setup_ns, now_ns());
    if (!mapped(request_address))
      outcome = EXPECT_ERROR;
    else if (outcome == EXPECT_OK)
      outcome = request_expectation;
    else if (outcome == EXPECT_EITHER && request_expectation == EXPECT_ERROR)
      outcome = EXPECT_EITHER;
    if (outcome == EXPECT_ERROR && !last_error)
      fail($sformatf("APB %s of %h from %0.1f to %0.1f ns ended without apb_pslverr (core reset %0.1f to %0.1f ns)",
                     request_write ? "write" : "read", request_address, last_setup_ns, now_ns(),
                     core_reset_assert_ns, core_reset_release_ns));
    if (outcome == EXPECT_OK && last_error)
      fail($sformatf("APB %s of %h from %0.1f to %0.1f ns ended with apb_pslverr (core reset %0.1f to %0.1f ns)",
                     request_write ? "write" : "read", request_address, last_setup_ns, now_ns(),
                     core_reset_assert_ns, core_reset_release_ns));
  endfunction

  function automatic void apply_write();
    int index;
    case (request_address & 12'hFFC)
      REG_CTRL: begin
        if (request_data[0] && !shadow_ctrl[0] && run_on_ns == NEVER)
          run_on_ns = last_setup_ns;
        shadow_ctrl = {30'b0, request_data[1:0]};
        if (request_data[CTRL_HALT] && (known_flags[FLAG_LINE_ERROR] || known_flags[FLAG_PULSE_OVERRUN]))
          shadow_ctrl[CTRL_RUN] = 1'b0;
      end
      REG_IRQ_STATUS: known_flags = known_flags & ~request_data[3:0];
      REG_IRQ_ENABLE: shadow_irq_enable = {28'b0, request_data[3:0]};
      REG_TILE_PULSES: shadow_tile_pulses = {16'b0, request_data[15:0]};
      REG_PULSE_LIMIT: shadow_pulse_limit = {16'b0, request_data[15:0]};
      REG_WAVE_RATIO: shadow_wave = request_data;
      12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034: begin
        index = int'((request_address & 12'hFFC) - REG_GEO_R0) / 4;
        shadow_geo[index] = request_data;
        geo_known[index] = 1'b1;
        geo_written[index] = 1'b1;
      end
      default: ;
    endcase
  endfunction

  // reads are compared with every field that the bench can know
  function automatic void check_read(logic [31:0] data);
    logic [31:0] expected;
    logic [31:0] mask;
    int index;
    mask = 0;
    expected = 0;
    case (request_address & 12'hFFC)
      REG_ID: begin mask = '1; expected = ID_VALUE; end
      REG_CTRL: begin mask = 32'h3; expected = shadow_ctrl; end
      REG_IRQ_ENABLE: begin mask = 32'hF; expected = shadow_irq_enable; end
      REG_TILE_PULSES: begin mask = 32'hFFFF; expected = shadow_tile_pulses; end
      REG_PULSE_LIMIT: begin mask = 32'hFFFF; expected = shadow_pulse_limit; end
      REG_WAVE_RATIO: begin mask = '1; expected = shadow_wave; end
      REG_PUSH: begin mask = '1; expected = 0; end
      12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034: begin
        index = int'((request_address & 12'hFFC) - REG_GEO_R0) / 4;
        if (geo_known[index]) begin
          mask = '1;
          expected = shadow_geo[index];
        end
      end
      default: ;
    endcase
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %h gave %h, expected %h under mask %h", request_address, data, expected, mask));
  endfunction

  initial begin
    int waited;
    forever begin
      wait (apb_issued != apb_done);
      last_completed = 1'b0;
      last_error = 1'b0;
      reply_data = 'x;
      @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = request_address;
      apb_pwdata = request_data;
      last_setup_ns = now_ns();
      @(negedge apb_clk);
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        if (!apb_rst_n)
          break;
        if (apb_pready === 1'b1) begin
          reply_data = apb_prdata;
          last_error = apb_pslverr;
          last_completed = 1'b1;
          break;
        end
        waited++;
        if (waited > 200) begin
          fail($sformatf("APB %s of %h got no apb_pready", request_write ? "write" : "read", request_address));
          break;
        end
        @(negedge apb_clk);
      end
      last_reset_hit = core_reset_assert_ns >= last_setup_ns;
      if (last_completed && request_mode != MODE_RAW)
        check_outcome();
      if (took_effect() && request_mode == MODE_REGISTER) begin
        if (request_write)
          apply_write();
        else
          check_read(reply_data);
      end
      if (last_completed)
        @(negedge apb_clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = 12'(next_random(test_state));
      apb_pwdata = next_random(test_state);
      apb_done++;
    end
  end

  task automatic apb_raw(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                         output logic [31:0] rdata, output bit error, output bit completed);
    apb_call(MODE_RAW, write, address, wdata, rdata, EXPECT_EITHER);
    error = last_error;
    completed = last_completed;
  endtask

  // one access with its pslverr checked, and no register shadow
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int expectation);
    apb_call(MODE_CHECKED, write, address, wdata, rdata, expectation);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input int expectation = EXPECT_OK);
    logic [31:0] unused;
    apb_call(MODE_REGISTER, 1'b1, address, data, unused, expectation);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input int expectation = EXPECT_OK);
    apb_call(MODE_REGISTER, 1'b0, address, 32'h0, data, expectation);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (took_effect() && (data & mask) !== (expected & mask))
      fail($sformatf("%s: read of %h gave %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // geometry records
  function automatic record_t geometry(real r0, real d1, real d2 = 0.0, real e1 = 0.0, real e2 = 0.0, real f1 = 0.0,
                                       logic [31:0] wave = 32'h0);
    record_t record;
    record.r0 = bins_q20(r0);
    record.d1 = bins_q20(d1);
    record.d2 = bins_q28(d2);
    record.e1 = bins_q20(e1);
    record.e2 = bins_q20(e2);
    record.f1 = bins_q20(f1);
    record.wave_ratio = wave;
    return record;
  endfunction

  // range along the strip is r0 + pitch q + curve q^2, with lane j on q = 4n + j
  function automatic record_t strip(real r0, real pitch, real curve, logic [31:0] wave);
    return geometry(r0, 4.0 * pitch + 16.0 * curve, 32.0 * curve, pitch + curve, 2.0 * curve, 8.0 * curve, wave);
  endfunction

  function automatic record_t random_geometry(logic [31:0] wave);
    real d1;
    real f1;
    d1 = random_real(-1.3, 1.3);
    f1 = random_real(-0.05, 0.05);
    return geometry(random_real(380.0, 640.0), d1, random_real(-4.0e-4, 4.0e-4),
                    random_real(-40.0, 40.0), random_real(-1.0, 1.0), f1, wave);
  endfunction

  function automatic logic [31:0] random_wave();
    return ratio_q24(random_real(0.0, 255.0));
  endfunction

  task automatic stage(input record_t record, input int skip = -1);
    logic [31:0] words [6];
    words = '{record.r0, record.d1, record.d2, record.e1, record.e2, record.f1};
    if (record.wave_ratio != shadow_wave)
      reg_write(REG_WAVE_RATIO, record.wave_ratio);
    for (int i = 0; i < 6; i++)
      if (i != skip)
        reg_write(REG_GEO_R0 + 12'(4 * i), words[i]);
  endtask

  // a push is refused when a word is missing or the caller knows the queue is full
  task automatic push_staged(input int expectation = EXPECT_OK);
    logic [31:0] unused;
    bit complete;
    record_t record;
    complete = 1'b1;
    foreach (geo_written[i])
      if (!geo_written[i])
        complete = 1'b0;
    if (!complete)
      expectation = EXPECT_ERROR;
    record = {shadow_geo[0], shadow_geo[1], shadow_geo[2], shadow_geo[3], shadow_geo[4], shadow_geo[5], shadow_wave};
    apb_access(1'b1, REG_PUSH, random32(), unused, expectation);
    if (took_effect()) begin
      pushed_records.push_back(record);
      push_ns.push_back(last_setup_ns);
      foreach (geo_written[i])
        geo_written[i] = 1'b0;
    end
  endtask

  task automatic wait_queue_space();
    logic [31:0] status;
    for (int tries = 0; tries < 2000; tries++) begin
      read_status(status);
      if (took_effect() && status[5:4] < 2)
        return;
      wait_cycles(8);
    end
    fail("queue never had space");
  endtask

  task automatic push(input record_t record);
    wait_queue_space();
    stage(record);
    push_staged(EXPECT_OK);
  endtask

  // lines
  function automatic line_t random_line();
    line_t words;
    foreach (words[k])
      words[k] = random32();
    return words;
  endfunction

  // bins that carry their own index and the line number
  function automatic line_t index_line(int number);
    line_t words;
    foreach (words[k])
      words[k] = {1'b0, 5'(number), 10'(k), 16'(32 * k - 16384)};
    return words;
  endfunction

  task automatic send_line(input line_t words, input int kind = LINE_GOOD, input int amount = 0);
    int beats;
    beat_t beat;
    beats = kind == LINE_EARLY ? amount + 1 : kind == LINE_LATE ? LINE_BEATS + amount : LINE_BEATS;
    for (int m = 0; m < beats; m++) begin
      if (m < LINE_BEATS)
        beat.data = {words[2 * m + 1], words[2 * m]};
      else
        beat.data = {random32(), random32()};
      beat.last = m == beats - 1 && kind != LINE_MISSING;
      beat_queue.push_back(beat);
    end
  endtask

  task automatic send_random_lines(input int count);
    for (int i = 0; i < count; i++)
      send_line(random_line());
  endtask

  // waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic show_state();
    logic [31:0] status;
    logic [31:0] pulses;
    logic [31:0] tiles;
    logic [31:0] drops;
    reg_read(REG_STATUS, status);
    reg_read(REG_PULSE_COUNT, pulses);
    reg_read(REG_TILE_COUNT, tiles);
    reg_read(REG_LINE_DROPS, drops);
    $display("STATUS %h PULSE_COUNT %0d TILE_COUNT %0d LINE_DROPS %0d rl_ready %b img_valid %b",
             status, pulses[15:0], tiles[15:0], drops[15:0], rl_ready, img_valid);
  endtask

  task automatic wait_tiles(input int count, input int limit = 40000);
    for (int i = 0; i < limit && tiles_drained < count; i++)
      @(negedge core_clk);
    if (tiles_drained < count)
      show_state();
    if (tiles_drained < count)
      fail($sformatf("%0d tiles drained, expected %0d (%0d lines formed, %0d records, %0d beats queued, pixel %0d)",
                     tiles_drained, count, formed_count, pushed_records.size(), beat_queue.size(), drain_index));
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int limit = 4000);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_status(status);
      if (took_effect() && status[bit_index] == value)
        return;
    end
    fail($sformatf("STATUS bit %0d never became %0d", bit_index, value));
  endtask

  task automatic wait_apb_window();
    repeat (8) @(negedge apb_clk);
  endtask

  // resets
  task automatic core_reset(input real length_ns = CORE_RESET_NS);
    // off the clock edges, so that every sample sees the reset settled
    #0.9ns;
    core_rst_n = 1'b0;
    #(length_ns * 1ns);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset(input real length_ns = APB_RESET_NS);
    #0.9ns;
    apb_rst_n = 1'b0;
    #(length_ns * 1ns);
    apb_rst_n = 1'b1;
  endtask

  task automatic both_resets(input real length_ns = CORE_RESET_NS);
    #0.9ns;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(length_ns * 1ns);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
  endtask

  task automatic check_reset_values();
    logic [31:0] status;
    logic [11:0] addresses [12] = '{REG_ID, REG_CTRL, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_TILE_PULSES, REG_WAVE_RATIO,
                                    REG_PULSE_COUNT, REG_TILE_COUNT, REG_LINE_DROPS, REG_LAST_PULSE_CYCLES,
                                    REG_MAX_PULSE_CYCLES, REG_PULSE_LIMIT};
    logic [31:0] values [12] = '{ID_VALUE, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, PULSE_LIMIT};
    logic [31:0] masks [12] = '{'1, 32'h3, 32'hF, 32'hF, 32'hFFFF, '1, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF,
                                32'hFFFF};
    for (int i = 0; i < 12; i++)
      read_expect(addresses[i], values[i], masks[i], "value after reset");
    read_status(status);
    if (took_effect() && (status & 32'h1F7) != 0)
      fail($sformatf("STATUS %h after reset", status));
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    model_core_reset();

    // from the simulator's start state, a reset that sees no edge inside acts only at the clocks' edges
    #(CORE_RESET_NS * 1ns + 7.3ns);
    checks_on = 1'b1;
    apb_rst_n = 1'b1;
    #3.3ns;
    core_rst_n = 1'b1;

    // the loader drops the first line after a reset
    send_line(random_line());
    wait_apb_window();
    check_reset_values();
  endtask

  task automatic configure(input int tile_pulses, input int irq_enable = 0);
    reg_write(REG_TILE_PULSES, tile_pulses);
    reg_write(REG_IRQ_ENABLE, irq_enable);
    reg_write(REG_CTRL, 1);
  endtask

  // apb_irq follows the enabled flags within four apb_clk cycles
  task automatic check_irq(input logic [3:0] flags, input logic [3:0] mask = 4'b1111);
    logic [31:0] status;
    repeat (5) @(negedge apb_clk);
    reg_read(REG_IRQ_STATUS, status);
    if (took_effect() && (status[3:0] & mask) !== (flags & mask))
      fail($sformatf("IRQ_STATUS %b, expected %b under mask %b", status[3:0], flags, mask));
    repeat (5) @(negedge apb_clk);
    if (apb_irq !== |(status[3:0] & shadow_irq_enable[3:0]))
      fail($sformatf("apb_irq %b with flags %b enabled %b", apb_irq, status[3:0], shadow_irq_enable[3:0]));
  endtask

  task automatic read_pulse_cycles(output int cycles);
    logic [31:0] data;
    logic [31:0] last;
    reg_read(REG_MAX_PULSE_CYCLES, data);
    cycles = int'(data[15:0]);
    reg_read(REG_LAST_PULSE_CYCLES, last);
    if (last[15:0] > data[15:0] || last[15:0] < MIN_PULSE_CYCLES)
      fail($sformatf("LAST_PULSE_CYCLES %0d against MAX_PULSE_CYCLES %0d", last[15:0], data[15:0]));
  endtask

  // workload: the specification's three tiles of four pulses
  task automatic test_workload();
    record_t records [3][4];
    int worst;
    int cycles;
    logic [31:0] wave;
    start_up();
    wave = ratio_q24(66.7);
    configure(4, 1);
    rl_gap_percent = 2;
    img_ready_percent = 95;
    for (int p = 0; p < 4; p++) begin
      records[0][p] = strip(300.0 + 0.37 * p, 0.25, 1.0e-5, wave);
      records[1][p] = geometry(100.0 + 0.61 * p, 1.0, 0.0, 4.0, 0.0, 0.0, wave);
    end

    // the third tile holds geometries at the supported step of 1.25 bins a pixel, among them the conflicting set
    // (lanes 1.25 bins apart) and offsets that take the longest from the pointer that the preceding pulses leave
    records[2][0] = geometry(100.0, 1.25, 0.0, -40.77268888443544, 0.8184225114080101, 0.0, wave);
    records[2][1] = geometry(100.0, 1.25, 0.0, 24.482777079608567, 0.03549498431156195, 0.0, wave);
    records[2][2] = geometry(100.0, 1.25, 0.0, 1.25, 0.0, 0.0, wave);
    records[2][3] = geometry(100.0, 1.25, 0.0, 43.32106330239898, 1.1937557623097041, 0.0, wave);

    send_random_lines(12);
    plan_tiles('{4, 4, 4});

    worst = 0;
    for (int t = 0; t < 3; t++) begin
      for (int p = 0; p < 3; p++)
        push(records[t][p]);
      if (t > 0) begin
        wait_tiles(t);
        read_pulse_cycles(cycles);
        $display("workload tile %0d max_pulse_cycles %0d", t - 1, cycles);
        worst = cycles > worst ? cycles : worst;
        reg_write(REG_MAX_PULSE_CYCLES, 0);
      end
      push(records[t][3]);
    end
    wait_tiles(3);
    read_pulse_cycles(cycles);
    $display("workload tile 2 max_pulse_cycles %0d", cycles);
    worst = cycles > worst ? cycles : worst;

    read_expect(REG_TILE_COUNT, 3, 32'hFFFF, "TILE_COUNT");
    read_expect(REG_CTRL, 1, 32'h3, "CTRL after the workload with HALT_ON_ERROR clear");
    read_expect(REG_IRQ_STATUS, 0, 32'h8, "PULSE_OVERRUN after the workload at the reset limit");
    check_irq(4'b0001);
    reg_write(REG_IRQ_STATUS, 1);
    check_irq(4'b0000);
    $display("FIGURE pulse_cycles %0d", worst);
    if (worst > PULSE_LIMIT || worst < MIN_PULSE_CYCLES)
      fail($sformatf("pulse of %0d cycles against the limit of %0d", worst, PULSE_LIMIT));
  endtask

  // resets alone and together, in traffic, at their minimum lengths
  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] wave;
    beat_t beat;
    bit error;
    bit completed;

    // both resets from before the first clock edge, with traffic on every port: the state before a
    // reset has acted is the simulator's start state, which no check judges
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    rl_gap_percent = 30;
    img_ready_percent = 50;
    for (int i = 0; i < 700; i++) begin
      beat.data = {random32(), random32()};
      beat.last = random32() % 64 == 0;
      beat_queue.push_back(beat);
    end
    wait_cycles(20);
    @(negedge core_clk);
    #2.9ns;
    checks_on = 1'b1;
    fork
      both_resets();
      begin
        #1ns;
        beat_queue.delete();
        send_line(random_line());
        img_ready_percent = 100;
        @(posedge core_rst_n);
        @(negedge apb_clk);
        reg_read(REG_ID, data, EXPECT_ERROR);
      end
    join
    wait_apb_window();
    check_reset_values();

    // traffic for two tiles of two pulses
    wave = random_wave();
    rl_gap_percent = 5;
    configure(2, 7);
    send_random_lines(6);
    plan_tiles('{2, 2});
    for (int p = 0; p < 3; p++)
      push(random_geometry(wave));
    wait_tiles(1);

    // HALT_ON_ERROR set through the resets, with a limit that no random geometry reaches
    reg_write(REG_PULSE_LIMIT, 16'hFFFF);
    reg_write(REG_CTRL, 3);

    // apb reset alone with the tile's interrupt pending, and CTRL read in the first cycle after it
    check_irq(4'b0001, 4'b0001);
    @(negedge apb_clk);
    apb_reset();
    fork
      begin
        repeat (5) @(posedge apb_clk);
        #1ns;
        if (apb_irq !== 1'b1)
          fail("apb_irq low after the fifth apb_clk edge out of the APB reset, with TILE_DONE pending");
      end
      read_expect(REG_CTRL, 3, 32'h3, "CTRL in the first cycle after an APB reset alone");
    join
    push(random_geometry(wave));

    // core reset alone in the second tile, mid-line, with a write in flight
    wait_status(STATUS_PULSE_ACTIVE, 1'b1);
    wait_cycles(random_range(40, 200));
    fork
      begin
        logic [31:0] unused;
        apb_access(1'b1, REG_GEO_R0 + 12'h010, 32'h1234_5678, unused, EXPECT_EITHER);
      end
      begin
        #(random_real(20.0, 150.0) * 1ns);
        core_reset();
        @(negedge apb_clk);
        reg_read(REG_CTRL, data, EXPECT_EITHER);
      end
    join
    wait_apb_window();
    check_reset_values();
    read_expect(REG_STATUS, 0, 32'h1F7, "STATUS after core reset");

    // traffic again: the rest of the cut line is dropped
    send_random_lines(3);
    configure(2, 1);
    reg_write(REG_PULSE_LIMIT, 16'hFFFF);
    reg_write(REG_CTRL, 3);
    plan_tiles('{2});
    wave = random_wave();
    push(random_geometry(wave));
    push(random_geometry(wave));
    reg_write(REG_GEO_R0, 32'h0011_2233);
    reg_write(REG_GEO_R0 + 12'h004, 32'h0000_0100);

    // apb reset alone in a pulse, with a write in flight
    wait_status(STATUS_PULSE_ACTIVE, 1'b1);
    fork
      begin
        logic [31:0] unused;
        apb_raw(1'b1, REG_IRQ_ENABLE, 32'h2, unused, error, completed);
      end
      begin
        repeat (2) @(negedge apb_clk);
        #(random_real(1.0, 30.0) * 1ns);
        apb_reset();
        @(negedge apb_clk);
        reg_read(REG_ID, data, EXPECT_OK);
        read_expect(REG_CTRL, 3, 32'h3, "CTRL just after an APB reset alone in a pulse");
      end
    join
    apb_access(1'b0, REG_IRQ_ENABLE, 32'h0, data, EXPECT_OK);
    if (data[3:0] != 4'h1 && data[3:0] != 4'h2)
      fail($sformatf("IRQ_ENABLE %h after an APB reset in its write", data[3:0]));
    shadow_irq_enable = {28'b0, data[3:0]};
    read_expect(REG_CTRL, 3, 32'h3, "CTRL kept through the APB reset");
    read_expect(REG_TILE_PULSES, 2, 32'hFFFF, "TILE_PULSES kept through the APB reset");
    read_expect(REG_WAVE_RATIO, wave, '1, "WAVE_RATIO kept through the APB reset");
    read_expect(REG_GEO_R0, 32'h0011_2233, '1, "GEO_R0 kept through the APB reset");
    read_expect(REG_GEO_R0 + 12'h004, 32'h0000_0100, '1, "GEO_D1 kept through the APB reset");
    wait_tiles(1);

    // both resets together in a drain
    plan_tiles('{2});
    send_random_lines(2);
    push(random_geometry(wave));
    push(random_geometry(wave));
    img_ready_percent = 40;
    wait_status(STATUS_DRAINING, 1'b1);
    wait_cycles(random_range(20, 300));
    fork
      begin
        logic [31:0] unused;
        apb_access(1'b0, REG_TILE_COUNT, 32'h0, unused, EXPECT_EITHER);
      end
      begin
        #(random_real(10.0, 100.0) * 1ns);
        both_resets();
        @(negedge apb_clk);
        reg_read(REG_ID, data, EXPECT_EITHER);
      end
    join
    img_ready_percent = 100;
    wait_apb_window();
    check_reset_values();

    // and the block works again
    configure(1, 0);
    send_random_lines(2);
    plan_tiles('{1});
    push(random_geometry(random_wave()));
    wait_tiles(1);
    read_expect(REG_TILE_COUNT, 1, 32'hFFFF, "TILE_COUNT after the resets");
  endtask

  // a core reset in each cycle of an APB write and read
  task automatic test_crossing();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] unused;
    record_t record;
    start_up();
    record = geometry(100.0, 1.0, 0.0, 1.0, 0.0, 0.0, 0);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 80; offset++) begin
        if (kind == 1)
          stage(record);
        if (kind == 2)
          reg_write(REG_TILE_PULSES, 7);
        fork
          begin
            case (kind)
              0: apb_access(1'b1, REG_CTRL, 1, unused, EXPECT_EITHER);
              1: apb_access(1'b1, REG_PUSH, 0, unused, EXPECT_EITHER);
              default: begin
                apb_access(1'b0, REG_TILE_PULSES, 0, data, EXPECT_EITHER);
                if (last_completed && !last_error && data[15:0] != 7 && data[15:0] != 1)
                  fail($sformatf("TILE_PULSES read %0d across a core reset", data[15:0]));
              end
            endcase
          end
          begin
            @(negedge apb_clk);
            #(3.1ns * offset + random_real(0.0, 3.0) * 1ns);
            core_reset();
          end
        join
        wait_apb_window();
        read_expect(REG_CTRL, 0, 32'h3, $sformatf("CTRL after a core reset %0d steps into a write", offset));
        read_status(status);
        if (took_effect() && status[8:4] != 0)
          fail($sformatf("STATUS %h after a core reset %0d steps into a push", status, offset));
        read_expect(REG_IRQ_STATUS, 0, 32'hF, $sformatf("IRQ_STATUS after a core reset %0d steps into an access", offset));
        read_expect(REG_TILE_PULSES, 1, 32'hFFFF, $sformatf("TILE_PULSES after a core reset %0d steps into an access", offset));
        data = random32();
        reg_write(REG_WAVE_RATIO, data);
        reg_read(REG_WAVE_RATIO, data);
      end
    end
  endtask

  // malformed lines, resets in lines, and rl_valid held with long pulses
  task automatic test_lines();
    logic [31:0] wave;
    logic [31:0] status;
    record_t records [$];
    start_up();
    wave = random_wave();
    configure(1, 2);
    rl_gap_percent = 0;

    // both halves full with no record: nothing more may be taken
    send_random_lines(4);
    plan_tiles('{1, 1, 1, 1});
    for (int i = 0; i < 4000 && formed_count < 2; i++)
      @(negedge core_clk);
    wait_cycles(50);
    if (rl_ready !== 1'b0)
      fail("rl_ready high with both halves holding lines");
    read_status(status);
    if (status[7:6] != 2)
      fail($sformatf("LINES_READY %0d with two lines loaded", status[7:6]));
    push(geometry(200.0, 0.9, 0.0, 0.3, 0.0, 0.0, wave));

    // records arrive while the next line is half loaded
    for (int n = 1; n < 3; n++) begin
      for (int i = 0; i < 20000 && !(formed_count == n + 1 && loader_beat >= 300); i++)
        @(negedge core_clk);
      if (formed_count != n + 1)
        fail($sformatf("line %0d never reached beat 300", n + 1));
      push(geometry(150.0 + 10.0 * n, 1.2, 0.0, 2.0, 0.0, 0.0, wave));
    end
    push(geometry(450.0, -1.1, 0.0, -3.0, 0.0, 0.0, wave));
    wait_tiles(4);

    // early, late and missing rl_last
    send_line(random_line());
    send_line(random_line(), LINE_EARLY, 300);
    send_line(random_line());
    send_line(random_line(), LINE_LATE, 3);
    send_line(random_line());
    send_line(random_line(), LINE_MISSING);
    send_line(random_line());
    send_line(random_line());
    send_line(random_line());
    reg_write(REG_TILE_PULSES, 2);
    plan_tiles('{2, 2, 2, 2});
    for (int p = 0; p < 8; p++)
      push(geometry(100.0 + 50.0 * p, 0.8, 0.0, 1.0 + 0.5 * p, 0.0, 0.0, wave));
    wait_tiles(8);
    read_expect(REG_LINE_DROPS, 3, 32'hFFFF, "LINE_DROPS");
    check_irq(4'b0010, 4'b1110);
    reg_write(REG_IRQ_STATUS, 2);
    check_irq(4'b0000, 4'b1110);

    // core reset in a line, then a reset between lines
    send_random_lines(3);
    for (int i = 0; i < 4000 && loader_beat < 200; i++)
      @(negedge core_clk);
    #1.7ns;
    core_reset();
    wait_apb_window();
    check_reset_values();
    configure(1, 0);
    plan_tiles('{1, 1});
    push(geometry(321.0, 0.7, 0.0, 0.7, 0.0, 0.0, wave));
    push(geometry(123.0, 1.3, 0.0, -0.4, 0.0, 0.0, wave));
    wait_tiles(2);
    read_expect(REG_LINE_DROPS, 0, 32'hFFFF, "LINE_DROPS after a reset in a line");

    for (int i = 0; i < 4000 && beat_queue.size() > 0; i++)
      @(negedge core_clk);
    wait_cycles(30);
    core_reset();
    wait_apb_window();
    send_random_lines(2);
    configure(1, 0);
    plan_tiles('{1});
    push(geometry(400.0, -0.6, 0.0, 0.2, 0.0, 0.0, wave));
    wait_tiles(1);
    read_status(status);
    if (took_effect() && status[3] != 1'b0)
      fail("RESYNC still set after a whole line");
  endtask

  // pair reuse, with lines whose bins show their index and WAVE_RATIO 0
  task automatic test_pairs();
    int line_number;
    start_up();
    configure(1, 0);
    img_ready_percent = 100;
    for (int n = 0; n < 7; n++)
      send_line(index_line(n + 1));
    plan_tiles('{1, 1, 1, 1, 1, 1, 1});
    push(geometry(10.3, 0.37, 0.0, 257.0, 0.0, 0.0, 0));
    push(geometry(500.5, 0.0, 0.0, 0.0, 0.0, 0.0, 0));
    push(geometry(500.5, 0.0, 0.0, 0.0, 0.0, 0.0, 0));
    push(geometry(600.25, 0.0, 0.0, 1.0, 0.0, 0.0, 0));
    push(geometry(-3.25, 1.0, 0.0, 0.5, 0.0, 0.0, 0));
    push(geometry(20.5, -0.5, 0.004, 0.3, 0.0, 0.0, 0));
    push(random_geometry(0));
    wait_tiles(7);
  endtask

  // bins 1022 and 1023, negative bins, the wrap of the range, and pulses with no contention
  task automatic test_edges();
    logic [31:0] wave;
    record_t uncontended [6];
    start_up();
    configure(2, 0);
    wave = random_wave();
    send_random_lines(6);
    plan_tiles('{2, 2, 2});
    push(geometry(1015.3, 0.5, 0.0, 0.25, 0.0, 0.0, wave));
    push(geometry(1021.0, 0.9, -0.008, 0.1, 0.0, 0.0, wave));
    push(geometry(-6.0, 0.3, 0.0, -0.5, 0.0, 0.0, wave));
    push(geometry(2040.0, 1.0, 0.0, 3.0, 0.0, 0.0, wave));
    push(geometry(-2000.0, 1.5, 0.0, 0.0, 0.0, 0.0, wave));
    push(geometry(1022.0, 0.0, 0.0, 0.5, 0.0, 0.0, wave));
    wait_tiles(3);

    // uncontended pulses, one a tile: one lane alone in range, then two lanes that start on bin 300 and
    // never want one bank at two addresses, lane 0 climbing a bin a pixel and lane 1 holding its bin (one
    // request) or falling a bin a pixel (bin k only, on a bank that lane 0 is not reading)
    uncontended[0] = geometry(200.37, 0.75, 0.0, -500.0, 0.0, 0.0, wave);
    uncontended[1] = geometry(-400.37, 0.75, 0.0, 800.0, -100.0, 0.0, wave);
    uncontended[2] = geometry(-300.37, 0.75, 0.0, 0.0, 500.0, 0.0, wave);
    uncontended[3] = geometry(-400.37, 0.75, 0.0, -100.0, 300.0, 0.0, wave);
    uncontended[4] = geometry(300.5, 1.0, 0.0, 0.0, -400.0, -1.0, wave);
    uncontended[5] = geometry(300.5, 1.0, 0.0, 0.0, -400.0, -2.0, wave);
    reg_write(REG_TILE_PULSES, 1);
    send_random_lines(6);
    plan_tiles('{1, 1, 1, 1, 1, 1});
    foreach (uncontended[i]) begin
      push(uncontended[i]);
      wait_tiles(4 + i);
      read_expect(REG_LAST_PULSE_CYCLES, UNCONTENDED_PULSE_CYCLES, 32'hFFFF,
                  $sformatf("LAST_PULSE_CYCLES of uncontended pulse %0d", i));
    end
  endtask

  // settings written while in use, and refused pushes
  task automatic test_settings();
    logic [31:0] status;
    logic [31:0] wave;
    record_t refused;
    record_t record;
    start_up();
    reg_write(REG_IRQ_ENABLE, 4);
    wave = random_wave();

    // queue full with no line: one record in the lanes and two waiting
    stage(geometry(300.0, 1.0, 0.0, 1.0, 0.0, 0.0, wave));
    push_staged(EXPECT_OK);
    wait_status(STATUS_GEOMETRY_READY, 1'b1);
    read_status(status);
    if (status[5:4] != 0)
      fail($sformatf("QUEUE_COUNT %0d with the record in the lanes", status[5:4]));
    stage(geometry(310.0, -1.0, 0.0, 2.0, 0.0, 0.0, wave));
    push_staged(EXPECT_OK);
    stage(geometry(320.0, 0.5, 0.0, -2.0, 0.1, 0.0, wave));
    push_staged(EXPECT_OK);
    read_status(status);
    if (status[5:4] != 2 || !status[STATUS_GEOMETRY_READY])
      fail($sformatf("STATUS %h with a full queue", status));
    refused = geometry(330.0, 1.25, 0.0, 0.75, 0.0, 0.0, wave);
    stage(refused);
    push_staged(EXPECT_ERROR);
    read_status(status);
    if (status[5:4] != 2)
      fail($sformatf("QUEUE_COUNT %0d after a refused push", status[5:4]));
    for (int i = 0; i < 6; i++)
      reg_read(REG_GEO_R0 + 12'(4 * i), status);
    check_irq(4'b0100);
    reg_write(REG_IRQ_STATUS, 4);
    check_irq(4'b0000);

    // the refused words are still staged and complete
    reg_write(REG_TILE_PULSES, 3);
    reg_write(REG_CTRL, 1);
    send_random_lines(7);
    plan_tiles('{3, 1, 1, 2});
    wait_queue_space();
    push_staged(EXPECT_OK);

    // a new ratio written right after a push and during a pulse
    stage(geometry(340.0, 0.9, 0.0, 0.5, 0.0, 0.0, random_wave()));
    wait_queue_space();
    push_staged(EXPECT_OK);
    reg_write(REG_WAVE_RATIO, random_wave());

    // lower TILE_PULSES within the tile of three
    wait_status(STATUS_TILE_ACTIVE, 1'b1);
    wait_status(STATUS_PULSE_ACTIVE, 1'b1);
    reg_write(REG_TILE_PULSES, 1);
    wait_tiles(1);
    wait_status(STATUS_PULSE_ACTIVE, 1'b1);
    reg_write(REG_TILE_PULSES, 0);
    wait_tiles(2);
    wait_status(STATUS_PULSE_ACTIVE, 1'b1);
    reg_write(REG_TILE_PULSES, 2);

    // a push with one word missing, then completed
    record = geometry(350.0, -0.8, 0.0, 1.5, -0.2, 0.01, shadow_wave);
    wait_queue_space();
    stage(record, 3);
    push_staged(EXPECT_ERROR);
    check_irq(4'b0100, 4'b1110);
    reg_write(REG_GEO_R0 + 12'h00C, record.e1);
    push_staged(EXPECT_OK);
    reg_write(REG_IRQ_STATUS, 4);
    push(geometry(360.0, 1.1, 0.0, -0.5, 0.0, 0.0, shadow_wave));

    // RUN cleared in the first pulse of the last tile
    wait_tiles(3);
    wait_status(STATUS_PULSE_ACTIVE, 1'b1);
    reg_write(REG_CTRL, 0);
    wait_status(STATUS_PULSE_ACTIVE, 1'b0);
    wait_cycles(1500);
    read_status(status);
    if (status[STATUS_PULSE_ACTIVE] || !status[STATUS_GEOMETRY_READY] || status[7:6] == 0)
      fail($sformatf("STATUS %h with RUN cleared and a pulse ready", status));
    read_expect(REG_PULSE_COUNT, 1, 32'hFFFF, "PULSE_COUNT with RUN cleared");
    reg_write(REG_CTRL, 1);
    wait_tiles(4);
    read_expect(REG_TILE_COUNT, 4, 32'hFFFF, "TILE_COUNT");
  endtask

  // drain with random img_ready and with img_ready low for a long time
  task automatic test_drain();
    logic [31:0] status;
    logic [31:0] wave;
    start_up();
    configure(1, 1);
    wave = random_wave();
    send_random_lines(4);
    plan_tiles('{1, 1, 1, 1});
    img_ready_percent = 50;
    for (int p = 0; p < 3; p++)
      push(random_geometry(wave));
    wait_tiles(1);

    img_hold_low = 1'b1;
    push(random_geometry(wave));
    wait_status(STATUS_DRAINING, 1'b1);
    wait_cycles(3000);
    read_status(status);
    if (!status[STATUS_DRAINING] || status[STATUS_PULSE_ACTIVE] || !status[STATUS_TILE_ACTIVE]
        || !status[STATUS_GEOMETRY_READY] || status[7:6] == 0)
      fail($sformatf("STATUS %h with the drain held and the next pulse ready", status));
    read_expect(REG_TILE_COUNT, 1, 32'hFFFF, "TILE_COUNT during a held drain");
    img_hold_low = 1'b0;
    img_ready_percent = 20;
    wait_tiles(2);
    img_ready_percent = 90;
    wait_tiles(4);
  endtask

  // pslverr cases and register access rules
  task automatic test_apb_errors();
    logic [31:0] data;
    logic [11:0] unmapped [6] = '{12'h054, 12'h050, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] read_only [6] = '{REG_ID, REG_STATUS, REG_PULSE_COUNT, REG_TILE_COUNT, REG_LINE_DROPS, REG_LAST_PULSE_CYCLES};
    bit error;
    bit completed;
    start_up();

    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF, EXPECT_ERROR);
      reg_read(unmapped[i], data, EXPECT_ERROR);
    end
    foreach (read_only[i])
      reg_write(read_only[i], 32'hFFFF_FFFF, EXPECT_OK);
    check_reset_values();

    // byte address bits 1:0 are ignored
    reg_write(REG_TILE_PULSES + 12'h3, 9);
    read_expect(REG_TILE_PULSES + 12'h2, 9, 32'hFFFF, "TILE_PULSES through an unaligned address");
    reg_read(REG_PUSH, data);

    // a push with no words, then MAX_PULSE_CYCLES cleared by a write
    push_staged(EXPECT_ERROR);
    check_irq(4'b0100);
    reg_write(REG_IRQ_STATUS, 3);
    check_irq(4'b0100);
    reg_write(REG_IRQ_STATUS, 4);
    check_irq(4'b0000);
    configure(1, 0);
    send_random_lines(1);
    plan_tiles('{1});
    push(geometry(250.0, 1.0, 0.0, 0.25, 0.0, 0.0, random_wave()));
    wait_tiles(1);
    reg_read(REG_MAX_PULSE_CYCLES, data);
    if (data[15:0] < MIN_PULSE_CYCLES || data[15:0] > PULSE_LIMIT)
      fail($sformatf("MAX_PULSE_CYCLES %0d after one pulse", data[15:0]));
    reg_write(REG_MAX_PULSE_CYCLES, 32'h1234);
    read_expect(REG_MAX_PULSE_CYCLES, 0, 32'hFFFF, "MAX_PULSE_CYCLES after its write");
    read_expect(REG_LAST_PULSE_CYCLES, data, 32'hFFFF, "LAST_PULSE_CYCLES after the write of MAX_PULSE_CYCLES");

    // accesses in a long core reset and just after it
    @(negedge core_clk);
    #4.1ns;
    fork
      core_reset(1200.0);
      begin
        #30ns;
        reg_write(REG_CTRL, 1, EXPECT_ERROR);
        reg_read(REG_ID, data, EXPECT_ERROR);
        reg_write(REG_GEO_R0, 32'h5, EXPECT_ERROR);
        @(posedge core_rst_n);
        @(negedge apb_clk);
        reg_read(REG_ID, data, EXPECT_ERROR);
      end
    join
    wait_apb_window();
    check_reset_values();

    // an access held through an APB reset never completes
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = REG_CTRL;
    apb_pwdata = 1;
    #5ns;
    apb_rst_n = 1'b0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    repeat (3) @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #7ns;
    apb_rst_n = 1'b1;
    @(negedge apb_clk);
    reg_read(REG_ID, data, EXPECT_OK);
    wait_apb_window();
    reg_read(REG_CTRL, data);
  endtask

  // random traffic
  task automatic test_random();
    logic [31:0] wave;
    int sizes [$];
    int pulses;
    logic [31:0] data;
    start_up();
    rl_gap_percent = random_range(0, 30);
    rl_withdraw = 1'b1;
    img_ready_percent = random_range(60, 100);
    pulses = 0;
    for (int t = 0; t < 3; t++) begin
      sizes.push_back(random_range(1, 2));
      pulses += sizes[t];
    end
    configure(sizes[0], random_range(0, 7));
    plan_tiles(sizes);
    send_random_lines(pulses);
    wave = random_wave();

    // each tile's records wait for the last drain, so TILE_PULSES is taken by its own tile
    for (int t = 0; t < 3; t++) begin
      wait_tiles(t);
      reg_write(REG_TILE_PULSES, sizes[t]);
      for (int p = 0; p < sizes[t]; p++) begin
        if (random32() % 3 == 0)
          wave = random_wave();
        push(random_geometry(wave));
        reg_read(REG_GEO_R0 + 12'(4 * random_range(0, 5)), data);
        reg_read(REG_WAVE_RATIO, data);
      end
    end
    wait_tiles(3);
  endtask

  // pulse length of one geometry from each starting priority pointer, and its overrun at the reset limit
  int overrun_pulses;

  task automatic measure_geometry(input string name, input real r0, input real d1, input real d2, input real e1,
                                  input real e2, input real f1);
    logic [31:0] wave;
    logic [31:0] cycles;
    logic [31:0] flags;
    int lane;
    watchdog_deadline_ns = larger(watchdog_deadline_ns, now_ns() + GEOMETRY_ALLOWANCE_NS);
    wave = ratio_q24(66.7);

    // a core reset between geometries empties the bench's line store, which cannot hold the whole list's
    // lines, and the loader then drops the first line
    if (formed_count > 0) begin
      core_reset();
      wait_apb_window();
      send_random_lines(1);
    end
    configure(2, 0);
    send_random_lines(2 * LANES);
    plan_tiles('{2, 2, 2, 2});

    // each tile starts with a pulse in which only the lane before the pointer is in range, so that every grant
    // leaves the pointer on the lane after it; the other lanes start 1,024 bins apart and never reach range
    for (int pointer = 0; pointer < LANES; pointer++) begin
      lane = (pointer + LANES - 1) % LANES;
      push(geometry(100.0 - 1024.0 * lane, 0.5, 0.0, 1024.0, 0.0, 0.0, wave));
      push(geometry(r0, d1, d2, e1, e2, f1, wave));
      wait_tiles(pointer + 1);
      reg_read(REG_LAST_PULSE_CYCLES, cycles);
      $display("GEOMETRY name=%s pointer=%0d cycles=%0d", name, pointer, cycles[15:0]);

      // the pointer's own pulse is far below the limit, so the flag belongs to the measured one
      reg_read(REG_IRQ_STATUS, flags);
      if (flags[3] !== (cycles[15:0] > PULSE_LIMIT))
        fail($sformatf("PULSE_OVERRUN %b after %s from pointer %0d, a pulse of %0d cycles", flags[3], name, pointer,
                       cycles[15:0]));
      if (flags[3] === 1'b1) begin
        overrun_pulses++;
        reg_write(REG_IRQ_STATUS, 8);
      end
    end
  endtask

  // geometries measured, some outside the supported range, so no length is judged
  task automatic test_geometries();
    start_up();
    overrun_pulses = 0;
    measure_geometry("conflict_d150_e150", 100.0, 1.5, 0.0, 1.5, 0.0, 0.0);
    measure_geometry("conflict_d150_e125", 100.0, 1.5, 0.0, 1.25, 0.0, 0.0);
    measure_geometry("conflict_d125_e150", 100.0, 1.25, 0.0, 1.5, 0.0, 0.0);
    measure_geometry("conflict_d125_e125", 100.0, 1.25, 0.0, 1.25, 0.0, 0.0);
    measure_geometry("offsets_d150_a", 100.0, 1.5, 0.0, 39.60428319291924, 0.6812222656562841, 0.0);
    measure_geometry("offsets_d150_b", 100.0, 1.5, 0.0, -7.453488761931354, -0.016751034472597404, 0.0);
    measure_geometry("offsets_d125_a", 100.0, 1.25, 0.0, 43.32106330239898, 1.1937557623097041, 0.0);
    measure_geometry("offsets_d125_b", 100.0, 1.25, 0.0, -40.77268888443544, 0.8184225114080101, 0.0);
    measure_geometry("offsets_d125_c", 100.0, 1.25, 0.0, 24.482777079608567, 0.03549498431156195, 0.0);
    measure_geometry("offsets_d125_d", 100.0, 1.25, 0.0, 40.93586348470261, -0.5275680023774036, 0.0);

    $display("geometries: %0d pulses over the limit of %0d", overrun_pulses, PULSE_LIMIT);
    if (overrun_pulses == 0)
      fail("no measured pulse ran past the limit, so PULSE_OVERRUN was never seen set");
  endtask

  // pulse overrun
  task automatic expect_overrun(input bit flagged, input string what);
    read_expect(REG_IRQ_STATUS, flagged ? 32'h8 : 32'h0, 32'h8, $sformatf("PULSE_OVERRUN %s", what));
  endtask

  task automatic begin_tile(input record_t records [$]);
    int sizes [$];
    sizes.push_back(records.size());
    reg_write(REG_TILE_PULSES, records.size());
    send_random_lines(records.size());
    plan_tiles(sizes);
    foreach (records[i])
      push(records[i]);
  endtask

  task automatic overrun_tile(input record_t records [$]);
    int tile;
    tile = tiles_drained + 1;
    begin_tile(records);
    wait_tiles(tile);
  endtask

  task automatic wait_irq_rise(input int rises, input string what);
    for (int i = 0; i < 8000 && irq_rises == rises; i++)
      @(negedge core_clk);
    if (irq_rises != rises + 1)
      fail($sformatf("apb_irq rose %0d times %s, expected once", irq_rises - rises, what));
  endtask

  task automatic expect_pulse_active(input string what);
    logic [31:0] status;
    read_status(status);
    if (took_effect() && !status[STATUS_PULSE_ACTIVE])
      fail($sformatf("the pulse had ended %s, so the case was not judged", what));
  endtask

  // one pulse started by CTRL.RUN with its line and coefficients ready, so that its start cycle lies after the
  // setup of the write and before the end of the first read that shows it active
  task automatic start_timed_pulse(input record_t record, output real start_low, output real start_high);
    logic [31:0] status;
    bit ready;
    reg_write(REG_CTRL, 0);
    begin_tile('{record});
    ready = 1'b0;
    for (int i = 0; i < 400 && !ready; i++) begin
      read_status(status);
      ready = took_effect() && status[STATUS_GEOMETRY_READY] && status[7:6] != 0;
    end
    if (!ready)
      fail($sformatf("STATUS %h: the timed pulse never had its line and coefficients", status));
    reg_write(REG_CTRL, 1);
    start_low = last_setup_ns;
    for (int i = 0; i < 100; i++) begin
      read_status(status);
      if (took_effect() && status[STATUS_PULSE_ACTIVE])
        break;
      start_low = last_setup_ns;
    end
    start_high = now_ns();
  endtask

  // the flag reads set from the (limit + 2)-th cycle after the start cycle and apb_irq follows it by two to four
  // apb_clk cycles, with a core cycle of margin on each side. A limit written in a pulse acts as a limit of 0
  // with the start in the cycle that takes the write.
  function automatic void check_overrun_time(real rise, real start_low, real start_high, int limit, string what);
    real earliest;
    real latest;
    earliest = start_low + real'(limit + 1) * core_period + 2.0 * apb_period;
    latest = start_high + real'(limit + 3) * core_period + 4.0 * apb_period;
    $display("overrun: apb_irq rose at %0.1f ns %s, window %0.1f to %0.1f ns", rise, what, earliest, latest);
    if (rise < earliest || rise > latest)
      fail($sformatf("apb_irq rose at %0.1f ns %s, expected from %0.1f to %0.1f ns for a start between %0.1f and %0.1f ns",
                     rise, what, earliest, latest, start_low, start_high));
  endfunction

  // a drain cannot read a pixel before the cycle after the last accumulator write, so the start cycle is at
  // least L cycles before the drain's first pixel
  task automatic bound_start_by_drain(inout real start_high);
    logic [31:0] data;
    reg_read(REG_LAST_PULSE_CYCLES, data);
    if (drain_start_ns - real'(data[15:0]) * core_period < start_high)
      start_high = drain_start_ns - real'(data[15:0]) * core_period;
  endtask

  task automatic test_overrun();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] wave;
    record_t setter;
    record_t long_pulse;
    record_t record;
    int length;
    int tile;
    int rises;
    real start_low;
    real start_high;
    real write_low;
    real write_high;
    real rise;
    start_up();
    read_expect(REG_ID, ID_VALUE, '1, "ID");

    // the limit as the first accesses after a core reset, with no other register written since
    for (int i = 0; i < 4000 && beat_queue.size() > 0; i++)
      @(negedge core_clk);
    core_reset();
    wait_apb_window();
    read_expect(REG_PULSE_LIMIT, PULSE_LIMIT, 32'hFFFF, "PULSE_LIMIT first after a core reset");
    reg_write(REG_PULSE_LIMIT, 32'hFFFF_A5C3);
    read_expect(REG_PULSE_LIMIT, 32'hA5C3, 32'hFFFF, "PULSE_LIMIT read back");
    reg_write(REG_PULSE_LIMIT, PULSE_LIMIT);
    read_expect(REG_PULSE_LIMIT, PULSE_LIMIT, 32'hFFFF, "PULSE_LIMIT read back");
    send_random_lines(1);

    // the pulse of 1.5 bins a pixel from pointer 1, behind a pulse with only lane 0 in range that sets the pointer
    wave = ratio_q24(66.7);
    setter = geometry(100.0, 0.5, 0.0, 1024.0, 0.0, 0.0, wave);
    long_pulse = geometry(100.0, 1.5, 0.0, 39.60428319291924, 0.6812222656562841, 0.0, wave);
    record = strip(300.0, 0.25, 1.0e-5, wave);
    configure(2, 0);
    expect_overrun(1'b0, "before the first pulse");
    overrun_tile('{setter, long_pulse});
    reg_read(REG_LAST_PULSE_CYCLES, data);
    length = int'(data[15:0]);
    $display("overrun: measured pulse of %0d cycles", length);
    expect_overrun(length > PULSE_LIMIT, $sformatf("after a pulse of %0d cycles at the reset limit", length));
    reg_write(REG_IRQ_STATUS, 8);
    if (length <= UNCONTENDED_PULSE_CYCLES)
      fail($sformatf("a pulse of %0d cycles cannot be followed by a shorter one", length));

    // exactly the limit, then a shorter pulse, whose start cycle still holds the count of the one before
    reg_write(REG_PULSE_LIMIT, length);
    reg_write(REG_MAX_PULSE_CYCLES, 0);
    expect_overrun(1'b0, "before a pulse of exactly the limit");
    overrun_tile('{setter, long_pulse, setter});
    read_expect(REG_MAX_PULSE_CYCLES, length, 32'hFFFF, "the pulse of exactly the limit");
    reg_read(REG_LAST_PULSE_CYCLES, data);
    if (data[15:0] >= length)
      fail($sformatf("the pulse after the one of the limit took %0d cycles, not fewer than %0d", data[15:0], length));
    expect_overrun(1'b0, "after a pulse of exactly the limit and a shorter pulse");

    // one cycle over: flagged once, not again after the pulse nor by the shorter pulse after it
    reg_write(REG_PULSE_LIMIT, length - 1);
    overrun_tile('{setter, long_pulse});
    read_expect(REG_LAST_PULSE_CYCLES, length, 32'hFFFF, "the pulse one cycle over the limit");
    expect_overrun(1'b1, "after a pulse one cycle over the limit");
    reg_write(REG_IRQ_STATUS, 8);
    wait_cycles(300);
    expect_overrun(1'b0, "after its clear, with the pulse over");
    overrun_tile('{setter});
    expect_overrun(1'b0, "after a shorter pulse that followed the overrun");

    // a limit of 100 through apb_irq: the rise against the start, a clear while the pulse runs, and the next pulse
    reg_write(REG_PULSE_LIMIT, 100);
    reg_write(REG_IRQ_ENABLE, 8);
    reg_write(REG_IRQ_STATUS, 1);
    check_irq(4'b0000, 4'b1001);
    tile = tiles_drained + 1;
    rises = irq_rises;
    start_timed_pulse(record, start_low, start_high);
    wait_irq_rise(rises, "for a pulse over a limit of 100");
    rise = irq_rise_ns;
    expect_pulse_active("before PULSE_OVERRUN was cleared");
    reg_write(REG_IRQ_STATUS, 8);
    expect_pulse_active("when PULSE_OVERRUN was cleared");
    check_irq(4'b0000, 4'b1000);
    rises = irq_rises;
    wait_status(STATUS_PULSE_ACTIVE, 1'b0);
    expect_overrun(1'b0, "at the end of the pulse in which it was cleared");
    wait_tiles(tile);
    if (irq_rises != rises)
      fail("apb_irq rose again in the pulse whose PULSE_OVERRUN was cleared");
    bound_start_by_drain(start_high);
    check_overrun_time(rise, start_low, start_high, 100, "for a limit of 100");
    rises = irq_rises;
    overrun_tile('{record});
    wait_irq_rise(rises, "for the next pulse over the limit");
    check_irq(4'b1000, 4'b1000);
    reg_write(REG_IRQ_STATUS, 9);
    check_irq(4'b0000, 4'b1001);

    // with its enable clear the flag leaves apb_irq low, and it reaches apb_irq once enabled
    reg_write(REG_IRQ_ENABLE, 6);
    rises = irq_rises;
    overrun_tile('{record});
    check_irq(4'b1000, 4'b1110);
    if (irq_rises != rises)
      fail("apb_irq rose for PULSE_OVERRUN with bit 3 of IRQ_ENABLE clear");
    reg_write(REG_IRQ_ENABLE, 8);
    check_irq(4'b1000, 4'b1000);
    reg_write(REG_IRQ_STATUS, 9);
    check_irq(4'b0000, 4'b1000);

    // a limit lowered below the running count in a pulse gives the event in the cycle after the write is taken
    reg_write(REG_PULSE_LIMIT, 16'hFFFF);
    tile = tiles_drained + 1;
    begin_tile('{record});
    wait_status(STATUS_PULSE_ACTIVE, 1'b1);
    wait_cycles(250);
    expect_overrun(1'b0, "with a limit of 0xFFFF, before the limit is lowered in the pulse");
    rises = irq_rises;
    reg_write(REG_PULSE_LIMIT, 200);
    write_low = last_setup_ns;
    write_high = now_ns();
    expect_pulse_active("after the limit was lowered");
    wait_irq_rise(rises, "for a limit lowered below the running count");
    check_overrun_time(irq_rise_ns, write_low, write_high, 0, "for a limit lowered in the pulse");
    wait_tiles(tile);
    expect_overrun(1'b1, "after a pulse whose limit was lowered below its count");
    reg_write(REG_IRQ_STATUS, 9);

    // a limit raised after the event does not undo it
    reg_write(REG_PULSE_LIMIT, 100);
    tile = tiles_drained + 1;
    rises = irq_rises;
    begin_tile('{record});
    wait_irq_rise(rises, "for a pulse over a limit of 100");
    reg_write(REG_PULSE_LIMIT, 16'hFFFF);
    expect_pulse_active("when the limit was raised");
    expect_overrun(1'b1, "after the limit was raised past the event");
    wait_tiles(tile);
    expect_overrun(1'b1, "at the end of the pulse whose limit was raised after the event");
    check_irq(4'b1000, 4'b1000);
    reg_write(REG_IRQ_STATUS, 9);
    check_irq(4'b0000, 4'b1000);

    // a limit of 0 flags every pulse, a void pulse too, in the first cycle after the start cycle
    reg_write(REG_PULSE_LIMIT, 0);
    tile = tiles_drained + 1;
    rises = irq_rises;
    start_timed_pulse(record, start_low, start_high);
    wait_irq_rise(rises, "for a pulse over a limit of 0");
    rise = irq_rise_ns;
    wait_tiles(tile);
    bound_start_by_drain(start_high);
    check_overrun_time(rise, start_low, start_high, 0, "for a limit of 0");
    expect_overrun(1'b1, "after a pulse with a limit of 0");
    reg_write(REG_IRQ_STATUS, 9);
    check_irq(4'b0000, 4'b1000);
    send_line(random_line(), LINE_EARLY, 100);
    plan_tiles('{1});
    push(record);
    wait_tiles(tile + 1);
    expect_overrun(1'b1, "after a void pulse with a limit of 0");
    reg_write(REG_IRQ_STATUS, 11);

    // a limit of 0xFFFF flags none, not even the longest pulse
    reg_write(REG_PULSE_LIMIT, 16'hFFFF);
    check_irq(4'b0000, 4'b1000);
    rises = irq_rises;
    overrun_tile('{setter, long_pulse});
    read_expect(REG_LAST_PULSE_CYCLES, length, 32'hFFFF, "the longest pulse again");
    expect_overrun(1'b0, "after the longest pulse with a limit of 0xFFFF");
    if (irq_rises != rises)
      fail("apb_irq rose with a limit of 0xFFFF");

    // CTRL.RUN cleared before the event: the pulse runs on and is flagged, and nothing is flagged while the next
    // pulse is held
    reg_write(REG_PULSE_LIMIT, 300);
    reg_write(REG_IRQ_STATUS, 1);
    tile = tiles_drained + 1;
    rises = irq_rises;
    begin_tile('{record, record});
    wait_status(STATUS_PULSE_ACTIVE, 1'b1);
    reg_write(REG_CTRL, 0);
    expect_overrun(1'b0, "just after CTRL.RUN was cleared in the pulse");
    wait_status(STATUS_PULSE_ACTIVE, 1'b0);
    expect_overrun(1'b1, "after a pulse over the limit in which CTRL.RUN was cleared");
    wait_irq_rise(rises, "for the pulse in which CTRL.RUN was cleared");
    reg_write(REG_IRQ_STATUS, 8);
    rises = irq_rises;
    wait_cycles(1500);
    read_status(status);
    if (took_effect() && (status[STATUS_PULSE_ACTIVE] || !status[STATUS_GEOMETRY_READY] || status[7:6] == 0))
      fail($sformatf("STATUS %h with RUN cleared and a pulse ready", status));
    read_expect(REG_PULSE_COUNT, 1, 32'hFFFF, "PULSE_COUNT with RUN cleared");
    expect_overrun(1'b0, "with CTRL.RUN clear and the next pulse held");
    if (irq_rises != rises)
      fail("apb_irq rose with CTRL.RUN clear and no pulse running");
    reg_write(REG_CTRL, 1);
    wait_tiles(tile);
    expect_overrun(1'b1, "after the held pulse ran");
    reg_write(REG_IRQ_STATUS, 9);

    // an APB reset alone after the event keeps the limit, the flag and its enable
    reg_write(REG_PULSE_LIMIT, 123);
    tile = tiles_drained + 1;
    rises = irq_rises;
    begin_tile('{record});
    wait_irq_rise(rises, "for a pulse over a limit of 123");
    @(negedge apb_clk);
    apb_reset();
    repeat (5) @(posedge apb_clk);
    #1ns;
    if (apb_irq !== 1'b1)
      fail("apb_irq low after the fifth apb_clk edge out of the APB reset, with PULSE_OVERRUN pending");
    read_expect(REG_PULSE_LIMIT, 123, 32'hFFFF, "PULSE_LIMIT after an APB reset alone");
    read_expect(REG_IRQ_ENABLE, 8, 32'hF, "IRQ_ENABLE after an APB reset alone");
    expect_overrun(1'b1, "after an APB reset alone");
    wait_tiles(tile);

    // a core reset alone in an overrunning pulse clears the flag and its enable and restores the limit
    reg_write(REG_IRQ_STATUS, 9);
    rises = irq_rises;
    begin_tile('{record});
    wait_irq_rise(rises, "for a pulse over a limit of 123");
    for (int i = 0; i < 4000 && beat_queue.size() > 0; i++)
      @(negedge core_clk);
    expect_pulse_active("before the core reset");
    core_reset();
    wait_apb_window();
    if (apb_irq !== 1'b0)
      fail("apb_irq high after a core reset cleared PULSE_OVERRUN");
    check_reset_values();

    // the first pulse after the reset is compared with the reset limit
    send_random_lines(1);
    configure(1, 8);
    overrun_tile('{record});
    reg_read(REG_LAST_PULSE_CYCLES, data);
    expect_overrun(data[15:0] > PULSE_LIMIT, $sformatf("after the first pulse after a core reset, of %0d cycles",
                                                       data[15:0]));
  endtask

  // halt on error
  // a test that holds every pulse names the line whose end fills the second half, and rl_ready must stay low
  // from the cycle after that line's last beat
  int full_line = -1;
  int full_line_failures = 0;

  always @(negedge core_clk)
    if (checks_on && full_line >= 0 && formed_count > full_line && now_ns() > line_done_ns[full_line] + 1.0
        && rl_ready !== 1'b0) begin
      full_line_failures++;
      if (full_line_failures == 1)
        fail($sformatf("rl_ready %b with both halves full since line %0d ended at %0.1f ns", rl_ready, full_line,
                       line_done_ns[full_line]));
    end

  function automatic void expect_halt_event(input int flag);
    known_flags[flag] = 1'b1;
    if (shadow_ctrl[CTRL_HALT])
      shadow_ctrl[CTRL_RUN] = 1'b0;
  endfunction

  task automatic wait_flag(input int flag, input string what);
    logic [31:0] flags;
    for (int i = 0; i < 400; i++) begin
      reg_read(REG_IRQ_STATUS, flags);
      if (took_effect() && flags[flag])
        return;
    end
    fail($sformatf("IRQ_STATUS bit %0d never set %s", flag, what));
  endtask

  task automatic wait_lines(input int count);
    for (int i = 0; i < 8000 && formed_count < count; i++)
      @(negedge core_clk);
    if (formed_count < count)
      fail($sformatf("%0d lines formed, expected %0d", formed_count, count));
  endtask

  // STATUS polled through a window in which no pulse may start, so the queue and the coefficients in the lanes
  // stay as they are, the loaded lines can only grow in number, and PULSE_COUNT does not move
  task automatic expect_held(input int cycles, input string what);
    logic [31:0] first;
    logic [31:0] status;
    logic [31:0] pulses;
    longint last_cycle;
    last_cycle = core_cycle + cycles;
    reg_read(REG_PULSE_COUNT, pulses);
    read_status(first);
    if (took_effect() && first[STATUS_PULSE_ACTIVE])
      fail($sformatf("STATUS %h %s: a pulse is active", first, what));
    while (core_cycle < last_cycle) begin
      read_status(status);
      if (took_effect() && (status[STATUS_PULSE_ACTIVE] || status[8] != first[8] || status[5:4] != first[5:4]
                            || status[7:6] < first[7:6])) begin
        fail($sformatf("STATUS %h after %h %s: a pulse started or a record or line was taken", status, first, what));
        break;
      end
    end
    read_expect(REG_PULSE_COUNT, pulses, 32'hFFFF, $sformatf("PULSE_COUNT %s", what));
  endtask

  // HALT_ON_ERROR written and read back at phases of apb_clk a quarter nanosecond apart over the core period
  localparam int PHASE_STEPS = 50;

  function automatic real core_phase(real time_ns);
    real offset;
    offset = time_ns - core_period / 2.0;
    return offset - core_period * $floor(offset / core_period);
  endfunction

  // from just after a rising edge of apb_clk, the next access's first rising edge comes at the given phase after
  // a rising edge of core_clk
  task automatic shift_apb_phase(input real phase);
    real current;
    @(posedge apb_clk);
    current = core_phase(now_ns() + apb_period);
    apb_delay = phase - current;
    if (apb_delay < 0.0)
      apb_delay += core_period;
  endtask

  task automatic halt_phases();
    logic [31:0] value;
    logic [31:0] cleared;
    real phase;
    for (int i = 0; i < PHASE_STEPS; i++) begin
      phase = core_period * real'(i) / real'(PHASE_STEPS);
      value = i % 2 == 0 ? 32'h2 : 32'h3;
      cleared = i % 2 == 0 ? 32'h1 : 32'h0;
      shift_apb_phase(phase);
      reg_write(REG_CTRL, value);
      read_expect(REG_CTRL, value, 32'h3, $sformatf("HALT_ON_ERROR written at phase %0.2f ns", phase));
      shift_apb_phase(phase);
      reg_write(REG_CTRL, cleared);
      read_expect(REG_CTRL, cleared, 32'h3, $sformatf("HALT_ON_ERROR cleared at phase %0.2f ns", phase));
    end
    $display("halt: HALT_ON_ERROR set and cleared at %0d phases of apb_clk, %0.2f ns apart", PHASE_STEPS,
             core_period / real'(PHASE_STEPS));
  endtask

  // an event in the cycle in which the core takes a CTRL write that sets RUN: each trial starts from a core reset
  // with apb_clk at one phase, and ends a malformed line of one beat a cycle later than the last, so that the
  // steps pass the cycle in which the write is taken
  localparam int TRIAL_FIRST_STEP = 2;
  localparam int TRIAL_STEPS = 12;

  task automatic wait_trial_phase(input real phase);
    for (int i = 0; i < 10; i++) begin
      @(posedge apb_clk);
      if (core_phase(now_ns()) > phase - 0.01 && core_phase(now_ns()) < phase + 0.01)
        return;
    end
    fail($sformatf("apb_clk never rose at %0.2f ns after core_clk", phase));
  endtask

  task automatic halt_write_trial(input logic [31:0] previous, input logic [31:0] written, input int step,
                                  input real phase);
    beat_t beat;
    logic [31:0] outcome;
    core_reset();
    wait_apb_window();
    send_line(random_line(), LINE_EARLY, 0);
    reg_write(REG_CTRL, previous);
    wait_trial_phase(phase);
    fork
      reg_write(REG_CTRL, written);
      begin
        repeat (step) @(posedge core_clk);
        beat.data = {random32(), random32()};
        beat.last = 1'b1;
        beat_queue.push_back(beat);
      end
    join
    wait_lines(1);
    // whichever comes first, HALT_ON_ERROR takes the written value, and with it set the flag leaves RUN clear
    outcome = written[CTRL_HALT] ? 32'h2 : written;
    shadow_ctrl = outcome;
    known_flags[FLAG_LINE_ERROR] = 1'b1;
    read_expect(REG_CTRL, outcome, 32'h3, $sformatf("CTRL after a write of %0d from %0d and a line error at step %0d",
                                                   written, previous, step));
    read_expect(REG_IRQ_STATUS, 32'h2, 32'hF, "IRQ_STATUS after a line error in a CTRL write");
  endtask

  task automatic halt_write_trials();
    real phase;
    @(posedge apb_clk);
    phase = core_phase(now_ns());
    for (int step = TRIAL_FIRST_STEP; step < TRIAL_FIRST_STEP + TRIAL_STEPS; step++) begin
      halt_write_trial(32'h2, 32'h3, step, phase);
      halt_write_trial(32'h0, 32'h3, step, phase);
      halt_write_trial(32'h2, 32'h1, step, phase);
    end
    $display("halt: CTRL writes met by a line error at %0d steps from apb_clk at %0.2f ns after core_clk",
             TRIAL_STEPS, phase);
  endtask

  // a clear of LINE_ERROR met by a second malformed line at the same steps: the flag reads clear only where the
  // event came first, and a write of RUN then sets RUN exactly where the flag reads clear
  task automatic halt_clear_trial(input int step, input real phase, output bit flag);
    beat_t beat;
    logic [31:0] flags;
    core_reset();
    wait_apb_window();
    send_line(random_line(), LINE_EARLY, 0);
    reg_write(REG_IRQ_ENABLE, 32'h2);
    reg_write(REG_CTRL, 3);
    send_line(random_line(), LINE_EARLY, 0);
    wait_lines(1);
    expect_halt_event(FLAG_LINE_ERROR);
    wait_trial_phase(phase);
    fork
      reg_write(REG_IRQ_STATUS, 32'h2);
      begin
        repeat (step) @(posedge core_clk);
        beat.data = {random32(), random32()};
        beat.last = 1'b1;
        beat_queue.push_back(beat);
      end
    join
    wait_lines(2);
    reg_read(REG_IRQ_STATUS, flags);
    flag = flags[FLAG_LINE_ERROR];
    known_flags[FLAG_LINE_ERROR] = flag;
    reg_write(REG_CTRL, 3);
    read_expect(REG_CTRL, flag ? 32'h2 : 32'h3, 32'h3, $sformatf("CTRL after a write of RUN with LINE_ERROR %0d", flag));
  endtask

  task automatic halt_clear_trials();
    real phase;
    bit flag;
    int first_set;
    bit seen_clear;
    @(posedge apb_clk);
    phase = core_phase(now_ns());
    first_set = -1;
    seen_clear = 1'b0;
    for (int step = TRIAL_FIRST_STEP; step < TRIAL_FIRST_STEP + TRIAL_STEPS; step++) begin
      halt_clear_trial(step, phase, flag);
      if (!flag && first_set >= 0)
        fail($sformatf("LINE_ERROR read clear at step %0d, after it stayed set at step %0d", step, first_set));
      if (flag && first_set < 0)
        first_set = step;
      seen_clear |= !flag;
    end
    if (first_set < 0 || !seen_clear)
      fail("the steps of the second line error never passed the cycle of the clear");
    $display("halt: LINE_ERROR cleared with a line error at %0d steps stayed set from step %0d", TRIAL_STEPS, first_set);
  endtask

  // an overrun clears RUN at the edge that sets its flag: RUN is written with a pulse ready and read back at once,
  // and each step of the limit moves the event by a cycle against that read; the first limit at which IRQ_STATUS
  // reads without the flag must be the first at which CTRL reads RUN still set
  localparam int EDGE_LIMITS = 64;

  task automatic overrun_edge_trial(input int limit, input logic [11:0] address, input record_t record,
                                    input real phase, output bit flagged);
    logic [31:0] data;
    logic [31:0] status;
    bit ready;
    reg_write(REG_PULSE_LIMIT, limit);
    push(record);
    ready = 1'b0;
    for (int i = 0; i < 400 && !ready; i++) begin
      read_status(status);
      ready = took_effect() && !status[STATUS_PULSE_ACTIVE] && status[STATUS_GEOMETRY_READY] && status[7:6] != 0;
    end
    if (!ready)
      fail($sformatf("STATUS %h: the pulse for a limit of %0d never had its line and coefficients", status, limit));
    wait_trial_phase(phase);
    reg_write(REG_CTRL, 3);
    apb_access(1'b0, address, 32'h0, data, EXPECT_OK);
    flagged = address == REG_IRQ_STATUS ? data[FLAG_PULSE_OVERRUN] : !data[CTRL_RUN];
    wait_flag(FLAG_PULSE_OVERRUN, $sformatf("in a pulse over a limit of %0d", limit));
    expect_halt_event(FLAG_PULSE_OVERRUN);
    wait_status(STATUS_PULSE_ACTIVE, 1'b0);
    reg_write(REG_IRQ_STATUS, 8);
  endtask

  task automatic overrun_edge_trials(input logic [31:0] wave);
    record_t record;
    real phase;
    bit flagged;
    int low;
    int high;
    int middle;
    record = strip(300.0, 0.25, 1.0e-5, wave);
    reg_write(REG_CTRL, 2);
    reg_write(REG_TILE_PULSES, 10);
    send_random_lines(10);
    plan_tiles('{10});
    @(posedge apb_clk);
    phase = core_phase(now_ns());

    // the flag by a binary search over the limit, from a limit at which the read follows the event to one at
    // which it comes first
    low = 0;
    high = EDGE_LIMITS;
    overrun_edge_trial(low, REG_IRQ_STATUS, record, phase, flagged);
    if (!flagged)
      fail($sformatf("PULSE_OVERRUN not yet read set with a limit of %0d", low));
    overrun_edge_trial(high, REG_IRQ_STATUS, record, phase, flagged);
    if (flagged)
      fail($sformatf("PULSE_OVERRUN read set already with a limit of %0d", high));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      overrun_edge_trial(middle, REG_IRQ_STATUS, record, phase, flagged);
      if (flagged)
        low = middle;
      else
        high = middle;
    end

    // RUN by the same reads of CTRL on either side of that limit
    overrun_edge_trial(low, REG_CTRL, record, phase, flagged);
    if (!flagged)
      fail($sformatf("RUN read set with a limit of %0d, at which PULSE_OVERRUN reads set", low));
    overrun_edge_trial(high, REG_CTRL, record, phase, flagged);
    if (flagged)
      fail($sformatf("RUN read clear with a limit of %0d, at which PULSE_OVERRUN does not yet read set", high));
    $display("halt: PULSE_OVERRUN and RUN first read at their reset values with a limit of %0d", high);

    // the drain of the tile, with the halt ended
    reg_write(REG_PULSE_LIMIT, 16'hFFFF);
    reg_write(REG_CTRL, 1);
  endtask

  task automatic test_halt();
    logic [31:0] wave;
    logic [31:0] data;
    record_t records [$];
    start_up();
    wave = random_wave();
    reg_write(REG_IRQ_ENABLE, 32'hA);

    // HALT_ON_ERROR at every phase of apb_clk
    halt_phases();

    // a refused push sets PUSH_ERROR and does not halt
    reg_write(REG_TILE_PULSES, 1);
    reg_write(REG_CTRL, 3);
    push_staged(EXPECT_ERROR);
    check_irq(4'b0100);
    read_expect(REG_CTRL, 3, 32'h3, "CTRL after a refused push with HALT_ON_ERROR set");
    send_random_lines(1);
    plan_tiles('{1});
    push(random_geometry(wave));
    wait_tiles(1);
    reg_write(REG_IRQ_STATUS, 5);

    // a malformed line halts with its void pulse ready: no pulse starts and no record is taken
    reg_write(REG_TILE_PULSES, 4);
    plan_tiles('{4});
    for (int p = 0; p < 3; p++)
      push(random_geometry(wave));
    wait_status(STATUS_GEOMETRY_READY, 1'b1);
    send_line(random_line(), LINE_EARLY, 100);
    wait_lines(2);
    wait_flag(FLAG_LINE_ERROR, "after a malformed line");
    expect_halt_event(FLAG_LINE_ERROR);
    read_expect(REG_CTRL, 2, 32'h3, "CTRL after a malformed line with HALT_ON_ERROR set");
    check_irq(4'b0010);
    expect_held(1500, "after a malformed line halted");

    // a second malformed line ends while RUN is clear, after the first flag was cleared: the write that sets RUN
    // leaves it clear, and rl_ready falls with both halves full
    reg_write(REG_IRQ_STATUS, 2);
    read_expect(REG_CTRL, 2, 32'h3, "CTRL after LINE_ERROR was cleared in the halt");
    full_line = 2;
    send_line(random_line(), LINE_EARLY, 200);
    send_random_lines(2);
    wait_lines(3);
    wait_flag(FLAG_LINE_ERROR, "after a malformed line with RUN clear");
    expect_halt_event(FLAG_LINE_ERROR);
    reg_write(REG_CTRL, 3);
    read_expect(REG_CTRL, 2, 32'h3, "CTRL after RUN was written with LINE_ERROR set again");
    expect_held(1500, "after a write of RUN with LINE_ERROR set again");
    if (formed_count != 3 || beat_queue.size() != 2 * LINE_BEATS)
      fail($sformatf("%0d lines formed and %0d beats waiting with both halves full", formed_count, beat_queue.size()));
    read_expect(REG_LINE_DROPS, 2, 32'hFFFF, "LINE_DROPS after two malformed lines");

    // the flags cleared and RUN set again: the void pulses run with their records and the tile drains whole
    reg_write(REG_IRQ_STATUS, 2);
    read_expect(REG_CTRL, 2, 32'h3, "CTRL after the flag was cleared and before RUN was set");
    full_line = -1;
    reg_write(REG_CTRL, 3);
    read_expect(REG_CTRL, 3, 32'h3, "CTRL after the resume");
    push(random_geometry(wave));
    wait_tiles(2);
    read_expect(REG_IRQ_STATUS, 1, 32'hF, "IRQ_STATUS after the tile with two void pulses");
    reg_write(REG_IRQ_STATUS, 1);

    // HALT_ON_ERROR set in a pulse while LINE_ERROR is already set: RUN clears at once, the pulse runs to its end
    // and no further pulse starts; a write of RUN with HALT_ON_ERROR clear then ends the halt
    reg_write(REG_CTRL, 1);
    reg_write(REG_TILE_PULSES, 3);
    plan_tiles('{3});
    send_line(random_line(), LINE_EARLY, 100);
    send_random_lines(2);
    for (int p = 0; p < 3; p++)
      push(random_geometry(wave));
    wait_flag(FLAG_LINE_ERROR, "after a malformed line with HALT_ON_ERROR clear");
    known_flags[FLAG_LINE_ERROR] = 1'b1;
    read_expect(REG_CTRL, 1, 32'h3, "CTRL after a malformed line with HALT_ON_ERROR clear");
    wait_status(STATUS_PULSE_ACTIVE, 1'b1);
    reg_write(REG_CTRL, 3);
    read_expect(REG_CTRL, 2, 32'h3, "CTRL after HALT_ON_ERROR was set with LINE_ERROR set");
    expect_pulse_active("when HALT_ON_ERROR was set");
    wait_status(STATUS_PULSE_ACTIVE, 1'b0);
    expect_held(1500, "after HALT_ON_ERROR was set with LINE_ERROR set");
    reg_write(REG_CTRL, 1);
    read_expect(REG_CTRL, 1, 32'h3, "CTRL after RUN was written with HALT_ON_ERROR clear and LINE_ERROR set");
    wait_tiles(3);
    reg_write(REG_IRQ_STATUS, 3);

    // an overrun halts: the pulse that overruns runs to its end, and the next waits with its line and record
    reg_write(REG_PULSE_LIMIT, 300);
    reg_write(REG_CTRL, 3);
    records = '{random_geometry(wave), random_geometry(wave)};
    begin_tile(records);
    wait_status(STATUS_PULSE_ACTIVE, 1'b1);
    wait_flag(FLAG_PULSE_OVERRUN, "in a pulse over a limit of 300");
    expect_halt_event(FLAG_PULSE_OVERRUN);
    read_expect(REG_CTRL, 2, 32'h3, "CTRL after an overrun with HALT_ON_ERROR set");
    expect_pulse_active("after the overrun halted");
    wait_status(STATUS_PULSE_ACTIVE, 1'b0);
    reg_read(REG_LAST_PULSE_CYCLES, data);
    if (data[15:0] <= 300)
      fail($sformatf("the pulse that overran a limit of 300 took %0d cycles", data[15:0]));
    expect_held(1500, "after an overrun halted");
    read_expect(REG_PULSE_COUNT, 1, 32'hFFFF, "PULSE_COUNT after an overrun halted the first pulse of two");
    reg_write(REG_PULSE_LIMIT, 16'hFFFF);
    reg_write(REG_CTRL, 3);
    read_expect(REG_CTRL, 2, 32'h3, "CTRL after RUN was written with PULSE_OVERRUN set");
    expect_held(200, "after a write of RUN with PULSE_OVERRUN set");
    reg_write(REG_IRQ_STATUS, 8);
    read_expect(REG_CTRL, 2, 32'h3, "CTRL after PULSE_OVERRUN was cleared in the halt");
    reg_write(REG_CTRL, 3);
    wait_tiles(4);
    reg_write(REG_IRQ_STATUS, 1);

    // the cycle of the overrun's halt
    overrun_edge_trials(wave);
    wait_tiles(5);
    reg_write(REG_IRQ_STATUS, 1);

    // the event and the write in one cycle, and the event and a clear of its flag in one cycle
    halt_write_trials();
    halt_clear_trials();
  endtask

  // watchdog
  initial begin
    #2ms;
    // a test may move the deadline on while it makes progress
    while (now_ns() < watchdog_deadline_ns)
      #((watchdog_deadline_ns - now_ns()) * 1ns);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int failures;
    failures = self_check();
    if (failures > 0)
      fail($sformatf("model self check: %0d wrong values", failures));
    model_core_reset();
    #1ns;
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "crossing": test_crossing();
      "lines": test_lines();
      "pairs": test_pairs();
      "pairs_edges": begin
        test_pairs();
        test_edges();
      end
      "halt": test_halt();
      "edges": test_edges();
      "settings": test_settings();
      "drain": test_drain();
      "apb_errors": test_apb_errors();
      "random": test_random();
      "geometries": test_geometries();
      "overrun": test_overrun();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    if (tile_plan.size() > 0)
      fail($sformatf("%0d planned tiles never drained", tile_plan.size()));
    if (drain_index != 0)
      fail($sformatf("a drain stopped at pixel %0d", drain_index));
    $display("%s: %0d pixels checked, %0d tiles, %0d core cycles, %0d errors",
             test_name, pixels_taken, tiles_drained, core_cycle, errors + apb_errors);
    if (errors + apb_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
