module bpa_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bpa_model_pkg::*;

  localparam int WORDS = 512;
  localparam int PIXELS = 256;
  localparam int HIGHEST_BIN = 1022;
  localparam int UNCONTENDED_PULSE_CYCLES = 525;
  localparam int PULSE_TIMEOUT = 20000;
  localparam real CORE_RESET_NS = 160.0;
  localparam int VISIBLE_BITS = 68;

  typedef struct packed {
    logic geo_valid;
    logic [2:0] geo_addr;
    logic [31:0] geo_data;
    logic ctl_start;
    logic ctl_first;
    logic ctl_void;
    logic dr_read;
    logic [7:0] dr_pixel;
  } control_t;

  typedef struct packed {
    logic [9:0] bin;
    logic low;
    logic high;
  } request_t;

  typedef struct packed {
    logic [2:0] address;
    logic [31:0] data;
  } coefficient_write_t;

  typedef struct {
    longint cycle;
    request_t request;
  } return_t;

  // run setup
  string test_name = "pulses";
  int seed = 1;
  real core_period = 12.5;
  logic [63:0] test_state = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] free_state = 64'h2545_F491_4F6C_DD1D;
  logic [63:0] gather_state = 64'hD1B5_4A32_D192_ED03;
  logic [63:0] edge_state = 64'h8CB9_2BA7_2F3D_8DD7;
  string lane_name [2] = '{"dut", "twin"};

  int errors = 0;
  bit checks_on = 1'b0;
  longint cycle = 0;
  int pulses_started = 0;
  int pulses_finished = 0;
  int words_checked = 0;
  int requests_checked = 0;
  int drain_reads_checked = 0;
  int resets_applied = 0;
  int shortest_pulse = 0;
  int longest_pulse = 0;

  // lane ports, index 0 for the dut and 1 for its twin
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [1:0][1:0] scan_in = '0;
  wire [1:0][1:0] scan_out;
  logic [1:0] geo_valid = '0;
  logic [1:0][2:0] geo_addr = '0;
  logic [1:0][31:0] geo_data = '0;
  logic [1:0] ctl_start = '0;
  logic [1:0] ctl_first = '0;
  logic [1:0] ctl_void = '0;
  wire [1:0] ctl_busy;
  wire [1:0] ctl_done;
  wire [1:0] gq_valid;
  wire [1:0][9:0] gq_bin;
  wire [1:0] gq_lo;
  wire [1:0] gq_hi;
  logic [1:0] gq_grant = '0;
  logic [1:0] gd_valid = '0;
  logic [1:0][31:0] gd_lo = '0;
  logic [1:0][31:0] gd_hi = '0;
  wire [1:0] acc_csb0;
  wire [1:0] acc_web0;
  wire [1:0][8:0] acc_addr0;
  wire [1:0][31:0] acc_din0;
  wire [1:0] acc_csb1;
  wire [1:0][8:0] acc_addr1;
  logic [1:0][31:0] acc_dout1 = '0;
  logic [1:0] dr_read = '0;
  logic [1:0][7:0] dr_pixel = '0;

  bpa_lane dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0]),
    .geo_valid(geo_valid[0]),
    .geo_addr(geo_addr[0]),
    .geo_data(geo_data[0]),
    .ctl_start(ctl_start[0]),
    .ctl_first(ctl_first[0]),
    .ctl_void(ctl_void[0]),
    .ctl_busy(ctl_busy[0]),
    .ctl_done(ctl_done[0]),
    .gq_valid(gq_valid[0]),
    .gq_bin(gq_bin[0]),
    .gq_lo(gq_lo[0]),
    .gq_hi(gq_hi[0]),
    .gq_grant(gq_grant[0]),
    .gd_valid(gd_valid[0]),
    .gd_lo(gd_lo[0]),
    .gd_hi(gd_hi[0]),
    .acc_csb0(acc_csb0[0]),
    .acc_web0(acc_web0[0]),
    .acc_addr0(acc_addr0[0]),
    .acc_din0(acc_din0[0]),
    .acc_csb1(acc_csb1[0]),
    .acc_addr1(acc_addr1[0]),
    .acc_dout1(acc_dout1[0]),
    .dr_read(dr_read[0]),
    .dr_pixel(dr_pixel[0])
  );

  // a second lane with the same stimulus, except that every input the interface leaves free carries
  // random values, so any difference at the outputs is a lane that reads a free input
  bpa_lane twin (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .scan_in(scan_in[1]),
    .scan_out(scan_out[1]),
    .geo_valid(geo_valid[1]),
    .geo_addr(geo_addr[1]),
    .geo_data(geo_data[1]),
    .ctl_start(ctl_start[1]),
    .ctl_first(ctl_first[1]),
    .ctl_void(ctl_void[1]),
    .ctl_busy(ctl_busy[1]),
    .ctl_done(ctl_done[1]),
    .gq_valid(gq_valid[1]),
    .gq_bin(gq_bin[1]),
    .gq_lo(gq_lo[1]),
    .gq_hi(gq_hi[1]),
    .gq_grant(gq_grant[1]),
    .gd_valid(gd_valid[1]),
    .gd_lo(gd_lo[1]),
    .gd_hi(gd_hi[1]),
    .acc_csb0(acc_csb0[1]),
    .acc_web0(acc_web0[1]),
    .acc_addr0(acc_addr0[1]),
    .acc_din0(acc_din0[1]),
    .acc_csb1(acc_csb1[1]),
    .acc_addr1(acc_addr1[1]),
    .acc_dout1(acc_dout1[1]),
    .dr_read(dr_read[1]),
    .dr_pixel(dr_pixel[1])
  );

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void fail(string message);
    errors++;
    $error("%0.3f ns, cycle %0d: %s: %s", now_ns(), cycle, test_name, message);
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

  function automatic bit chance(int percent);
    return random32() % 100 < 32'(percent);
  endfunction

  // accumulator SRAMs, with the access that the last rising edge captured
  logic [31:0] memory [2][WORDS];
  bit write_before [2] = '{default: 1'b0};
  logic [8:0] write_address_before [2] = '{default: 9'h0};
  logic [31:0] write_data_before [2] = '{default: 32'h0};
  bit read_before [2] = '{default: 1'b0};
  logic [8:0] read_address_before [2] = '{default: 9'h0};
  bit read_returns [2] = '{default: 1'b0};
  logic [31:0] read_data [2] = '{default: 32'h0};

  // clock
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    for (int i = 0; i < test_name.len(); i++)
      test_state = test_state ^ (64'(test_name[i]) << (8 * (i % 8)));
    test_state = test_state ^ (64'(seed) << 20);
    free_state = free_state ^ 64'(seed);
    gather_state = gather_state ^ (64'(seed) << 3);
    edge_state = edge_state ^ (64'(seed) << 7);
    for (int i = 0; i < 8; i++)
      void'(random32());
    for (int a = 0; a < WORDS; a++) begin
      memory[0][a] = next_random(free_state);
      memory[1][a] = memory[0][a];
    end
    forever begin
      #(core_period / 2.0 * 1ns);
      core_clk = ~core_clk;
    end
  end

  // stimulus of the cycle, and the gather's state
  control_t control = '0;
  int grant_percent = 100;
  int stall_percent = 0;
  int stall_left = 0;
  bit grant_due = 1'b0;
  return_t returns [$];

  // coefficients as the lanes hold them
  logic [31:0] shadow [6] = '{default: 32'h0};
  bit shadow_known [6] = '{default: 1'b0};
  coefficient_write_t pending_writes [$];

  // the pulse under way
  line_t line;
  bit expectation_known = 1'b0;
  bit pulse_first = 1'b0;
  bit pulse_uncontended = 1'b0;
  bit first_pixel_in_range = 1'b0;
  rotated_t expected_value [PIXELS];
  request_t expected_requests [$];

  function automatic void start_expectation(bit first, bit void_pulse);
    coeff_t coeff;
    pixel_t pixels [PIXELS];
    bit held;
    int previous_bin;
    int bin;
    foreach (line[k])
      line[k] = random32();
    pulse_first = first;
    pulse_uncontended = grant_percent == 100 && stall_percent == 0;
    expected_requests.delete();
    first_pixel_in_range = 1'b0;
    expectation_known = void_pulse || (shadow_known[0] && shadow_known[1] && shadow_known[2] && shadow_known[3]
                                       && shadow_known[4] && shadow_known[5]);
    if (!expectation_known)
      return;
    coeff.range0 = shadow[0];
    coeff.range_step = shadow[1];
    coeff.range_step2 = shadow[2];
    coeff.phase0 = shadow[3];
    coeff.phase_step = shadow[4];
    coeff.phase_step2 = shadow[5];
    lane_pixels(coeff, void_pulse, pixels);
    first_pixel_in_range = pixels[0].in_range;

    // gather rules, with the held pair forgotten at the start and at every pixel out of range
    held = 1'b0;
    previous_bin = 0;
    for (int n = 0; n < PIXELS; n++) begin
      expected_value[n] = pixel_value(line, pixels[n]);
      if (!pixels[n].in_range) begin
        held = 1'b0;
        continue;
      end
      bin = int'(pixels[n].bin);
      if (held && bin == previous_bin + 1)
        expected_requests.push_back('{bin: 10'(bin), low: 1'b0, high: 1'b1});
      else if (held && bin == previous_bin - 1)
        expected_requests.push_back('{bin: 10'(bin), low: 1'b1, high: 1'b0});
      else if (!held || bin != previous_bin)
        expected_requests.push_back('{bin: 10'(bin), low: 1'b1, high: 1'b1});
      held = 1'b1;
      previous_bin = bin;
    end
  endfunction

  // reset bookkeeping
  bit reset_fell = 1'b0;
  int reset_assertions = 0;
  logic reset_at_edge = 1'b1;

  always @(posedge core_clk)
    reset_at_edge = core_rst_n;

  // the outputs fall with the reset itself
  always @(negedge core_rst_n) begin
    reset_fell = 1'b1;
    reset_assertions++;
    #0.5ns;
    if (checks_on && !core_rst_n)
      for (int l = 0; l < 2; l++)
        check_idle(l, "as the core reset asserts");
  end

  function automatic void check_idle(int l, string when);
    if (ctl_busy[l] !== 1'b0 || ctl_done[l] !== 1'b0 || gq_valid[l] !== 1'b0 || acc_csb0[l] !== 1'b1
        || acc_csb1[l] !== 1'b1)
      fail($sformatf("%s: ctl_busy %b ctl_done %b gq_valid %b acc_csb0 %b acc_csb1 %b %s", lane_name[l],
                     ctl_busy[l], ctl_done[l], gq_valid[l], acc_csb0[l], acc_csb1[l], when));
  endfunction

  // monitor state, one entry a lane
  bit busy_expected [2] = '{default: 1'b0};
  bit done_expected [2] = '{default: 1'b0};
  bit last_write_seen [2] = '{default: 1'b0};
  bit pulse_open [2] = '{default: 1'b0};
  longint start_cycle [2] = '{default: 0};
  bit uncontended [2] = '{default: 1'b0};
  bit first_requested [2] = '{default: 1'b0};
  int write_count [2] = '{default: 0};
  bit written [2][WORDS];
  int request_count [2] = '{default: 0};
  bit request_held [2] = '{default: 1'b0};
  logic [12:0] request_before [2] = '{default: 13'h0};
  bit drain_next_due [2] = '{default: 1'b0};
  logic [8:0] drain_next_address [2] = '{default: 9'h0};

  function automatic void clear_lane(int l);
    busy_expected[l] = 1'b0;
    done_expected[l] = 1'b0;
    last_write_seen[l] = 1'b0;
    pulse_open[l] = 1'b0;
    request_held[l] = 1'b0;
    drain_next_due[l] = 1'b0;
  endfunction

  function automatic void open_pulse(int l);
    pulse_open[l] = 1'b1;
    start_cycle[l] = cycle - 1;
    uncontended[l] = pulse_uncontended;
    first_requested[l] = expectation_known && first_pixel_in_range;
    write_count[l] = 0;
    request_count[l] = 0;
    for (int a = 0; a < WORDS; a++)
      written[l][a] = 1'b0;
  endfunction

  function automatic void close_pulse(int l);
    if (expectation_known && request_count[l] != expected_requests.size())
      fail($sformatf("%s: %0d gather requests in the pulse, the gather rules give %0d", lane_name[l],
                     request_count[l], expected_requests.size()));
    pulse_open[l] = 1'b0;
    if (l == 0)
      pulses_finished++;
  endfunction

  function automatic void check_write(int l, bit busy_now);
    logic [8:0] address;
    logic [16:0] component;
    logic [31:0] expected;
    int length;
    address = acc_addr0[l];
    if (!busy_now || !pulse_open[l]) begin
      fail($sformatf("%s: port-0 write of word %0d outside a pulse", lane_name[l], address));
      return;
    end
    if ($isunknown(address)) begin
      fail($sformatf("%s: port-0 write to an unknown address", lane_name[l]));
      return;
    end
    if (written[l][address])
      fail($sformatf("%s: word %0d written twice in one pulse", lane_name[l], address));
    written[l][address] = 1'b1;
    write_count[l]++;

    if (expectation_known) begin
      component = address[0] ? expected_value[address[8:1]].q : expected_value[address[8:1]].i;
      expected = (pulse_first ? 32'h0 : memory[l][address]) + {{15{component[16]}}, component};
      if (acc_din0[l] !== expected)
        fail($sformatf("%s: pixel %0d %s written as %h, expected %h (%s)", lane_name[l], address[8:1],
                       address[0] ? "Q" : "I", acc_din0[l], expected, pulse_first ? "first pulse" : "added"));
      if (l == 0)
        words_checked++;
    end

    // the last write ends the pulse
    if (write_count[l] == WORDS) begin
      last_write_seen[l] = 1'b1;
      length = int'(cycle - start_cycle[l] + 1);
      // 525 cycles hold when pixel 0 sends a request; without one the lane may end a few cycles sooner
      if (first_requested[l] && length < UNCONTENDED_PULSE_CYCLES)
        fail($sformatf("%s: pulse of %0d cycles, shorter than an uncontended one", lane_name[l], length));
      if (first_requested[l] && uncontended[l] && length != UNCONTENDED_PULSE_CYCLES)
        fail($sformatf("%s: uncontended pulse of %0d cycles, expected %0d", lane_name[l], length,
                       UNCONTENDED_PULSE_CYCLES));
      if (uncontended[l] && length > UNCONTENDED_PULSE_CYCLES)
        fail($sformatf("%s: uncontended pulse of %0d cycles, longer than %0d", lane_name[l], length,
                       UNCONTENDED_PULSE_CYCLES));
      if (l == 0) begin
        if (shortest_pulse == 0 || length < shortest_pulse)
          shortest_pulse = length;
        if (length > longest_pulse)
          longest_pulse = length;
      end
    end
  endfunction

  // one lane in one cycle out of reset; control holds the inputs of the cycle before
  function automatic void watch_lane(int l);
    bit busy_now;
    bit done_now;
    bit drain_due;
    logic [8:0] drain_address;
    bit writing;
    logic [12:0] request;

    // pulse status
    busy_now = control.ctl_start || (busy_expected[l] && !done_expected[l]);
    done_now = last_write_seen[l];
    last_write_seen[l] = 1'b0;
    if (control.ctl_start)
      open_pulse(l);
    if ($isunknown({ctl_busy[l], ctl_done[l], gq_valid[l], acc_csb0[l], acc_csb1[l]}))
      fail($sformatf("%s: unknown control output", lane_name[l]));
    if (ctl_busy[l] !== busy_now)
      fail($sformatf("%s: ctl_busy %b, expected %b", lane_name[l], ctl_busy[l], busy_now));
    if (ctl_done[l] !== done_now)
      fail($sformatf("%s: ctl_done %b, expected %b", lane_name[l], ctl_done[l], done_now));
    busy_expected[l] = busy_now;
    done_expected[l] = done_now;

    // drain reads, the I word in the cycle after dr_read and the Q word in the next
    drain_due = drain_next_due[l];
    drain_address = drain_next_address[l];
    drain_next_due[l] = 1'b0;
    if (control.dr_read) begin
      if (drain_due)
        fail("bench: dr_read in the cycle after another");
      drain_due = 1'b1;
      drain_address = {control.dr_pixel, 1'b0};
      drain_next_due[l] = 1'b1;
      drain_next_address[l] = {control.dr_pixel, 1'b1};
    end

    // port 0
    writing = acc_csb0[l] === 1'b0 && acc_web0[l] === 1'b0;
    if (writing)
      check_write(l, busy_now);
    else if (acc_csb0[l] === 1'b0) begin
      if (!drain_due || acc_addr0[l] !== drain_address || acc_web0[l] !== 1'b1)
        fail($sformatf("%s: port-0 access (web0 %b) of word %0d that no dr_read asked for", lane_name[l],
                       acc_web0[l], acc_addr0[l]));
      else if (l == 0)
        drain_reads_checked++;
      drain_due = 1'b0;
    end
    if (drain_due)
      fail($sformatf("%s: port 0 did not read word %0d for dr_read", lane_name[l], drain_address));

    // port 1
    if (acc_csb1[l] === 1'b0) begin
      if (!busy_now)
        fail($sformatf("%s: port-1 read of word %0d outside a pulse", lane_name[l], acc_addr1[l]));
      if (writing && acc_addr1[l] === acc_addr0[l])
        fail($sformatf("%s: port 1 reads word %0d as port 0 writes it", lane_name[l], acc_addr1[l]));
    end

    // gather requests
    request = {gq_valid[l], gq_bin[l], gq_lo[l], gq_hi[l]};
    if (request_held[l] && request !== request_before[l])
      fail($sformatf("%s: gq_* changed from %h to %h before the cycle after gq_grant", lane_name[l],
                     request_before[l], request));
    if (gq_valid[l] === 1'b1) begin
      if (!busy_now)
        fail($sformatf("%s: gather request outside a pulse", lane_name[l]));
      if (gq_lo[l] !== 1'b1 && gq_hi[l] !== 1'b1)
        fail($sformatf("%s: gather request for no bin", lane_name[l]));
      if ($isunknown(gq_bin[l]) || gq_bin[l] > 10'(HIGHEST_BIN))
        fail($sformatf("%s: gather request for bin %0d", lane_name[l], gq_bin[l]));
    end
    request_held[l] = gq_valid[l] === 1'b1 && !grant_due;
    request_before[l] = request;

    if (done_now)
      close_pulse(l);
  endfunction

  // outputs that mean something in this cycle
  function automatic logic [VISIBLE_BITS-1:0] visible(int l);
    logic read_or_write;
    logic writing;
    read_or_write = acc_csb0[l] === 1'b0;
    writing = read_or_write && acc_web0[l] === 1'b0;
    return {ctl_busy[l], ctl_done[l], gq_valid[l],
            gq_valid[l] === 1'b1 ? {gq_bin[l], gq_lo[l], gq_hi[l]} : 12'h0,
            acc_csb0[l], read_or_write ? {acc_web0[l], acc_addr0[l]} : 10'h0, writing ? acc_din0[l] : 32'h0,
            acc_csb1[l], acc_csb1[l] === 1'b0 ? acc_addr1[l] : 9'h0};
  endfunction

  function automatic string show(int l);
    logic [VISIBLE_BITS-1:0] seen;
    seen = visible(l);
    return $sformatf("busy %b done %b gq %b bin %0d lo %b hi %b csb0 %b web0 %b addr0 %0d din0 %h csb1 %b addr1 %0d",
                     seen[67], seen[66], seen[65], seen[64:55], seen[54], seen[53], seen[52], seen[51],
                     seen[50:42], seen[41:10], seen[9], seen[8:0]);
  endfunction

  // SRAMs at the falling edge: the write and read captured at the rising edge take effect
  function automatic void serve_memory(bit captured);
    for (int l = 0; l < 2; l++) begin
      read_returns[l] = 1'b0;
      if (captured && write_before[l])
        memory[l][write_address_before[l]] = write_data_before[l];
      if (captured && read_before[l]) begin
        read_returns[l] = 1'b1;
        read_data[l] = memory[l][read_address_before[l]];
      end
    end
  endfunction

  function automatic void record_access();
    for (int l = 0; l < 2; l++) begin
      write_before[l] = acc_csb0[l] === 1'b0 && acc_web0[l] === 1'b0 && !$isunknown(acc_addr0[l]);
      write_address_before[l] = acc_addr0[l];
      write_data_before[l] = acc_din0[l];
      read_before[l] = acc_csb1[l] === 1'b0 && !$isunknown(acc_addr1[l]);
      read_address_before[l] = acc_addr1[l];
    end
  endfunction

  // gather: grants after random delays, bins three cycles after the request
  function automatic void account_request(int l);
    request_t seen;
    if (gq_valid[l] !== 1'b1 || !pulse_open[l])
      return;
    seen = '{bin: gq_bin[l], low: gq_lo[l], high: gq_hi[l]};
    if (expectation_known) begin
      if (request_count[l] >= expected_requests.size())
        fail($sformatf("%s: gather request %0d for bin %0d beyond the %0d that the gather rules give",
                       lane_name[l], request_count[l], seen.bin, expected_requests.size()));
      else if (seen !== expected_requests[request_count[l]])
        fail($sformatf("%s: gather request %0d is bin %0d (lo %b hi %b), expected bin %0d (lo %b hi %b)",
                       lane_name[l], request_count[l], seen.bin, seen.low, seen.high,
                       expected_requests[request_count[l]].bin, expected_requests[request_count[l]].low,
                       expected_requests[request_count[l]].high));
      else if (l == 0)
        requests_checked++;
    end
    request_count[l]++;
  endfunction

  always @(negedge core_clk) begin
    bit in_reset;
    bit grant_now;
    bit returning;
    request_t returned;
    cycle++;
    in_reset = !core_rst_n || reset_fell || !reset_at_edge;
    reset_fell = 1'b0;

    if (checks_on) begin
      serve_memory(reset_at_edge);
      for (int l = 0; l < 2; l++)
        if (in_reset) begin
          if (!core_rst_n || !reset_at_edge)
            check_idle(l, "in core reset or before its first edge");
          clear_lane(l);
        end else
          watch_lane(l);
      if (visible(0) !== visible(1))
        fail($sformatf("dut and twin differ: %s against %s", show(0), show(1)));
      record_access();
    end

    // the grant for this cycle was decided from the last one's request
    if (in_reset || !checks_on) begin
      grant_due = 1'b0;
      stall_left = 0;
      returns.delete();
    end
    grant_now = grant_due;
    grant_due = 1'b0;
    if (stall_left > 0)
      stall_left--;
    else if (!in_reset && checks_on && gq_valid[0] === 1'b1 && !grant_now) begin
      if (next_random(gather_state) % 1000 < 32'(10 * stall_percent))
        stall_left = 10 + int'(next_random(gather_state) % 40);
      else if (next_random(gather_state) % 100 < 32'(grant_percent))
        grant_due = 1'b1;
    end
    if (grant_due) begin
      for (int l = 0; l < 2; l++)
        account_request(l);
      returns.push_back('{cycle: cycle + 3, request: '{bin: gq_bin[0], low: gq_lo[0], high: gq_hi[0]}});
    end
    returning = returns.size() > 0 && returns[0].cycle == cycle;
    if (returning)
      returned = returns.pop_front().request;

    // inputs change a little after the falling edge, which is also when read data is valid
    #1ns;
    if (!core_rst_n) begin
      gq_grant = {1'(next_random(gather_state)), 1'b0};
      gd_valid = {1'(next_random(gather_state)), 1'b0};
      gd_lo[1] = next_random(gather_state);
      gd_hi[1] = next_random(gather_state);
    end else begin
      gq_grant = {2{grant_now}};
      gd_valid = {2{returning}};
      if (returning) begin
        gd_lo[0] = line[returned.bin];
        gd_hi[0] = line[returned.bin + 10'd1];
      end
      gd_lo[1] = returning && returned.low ? line[returned.bin] : next_random(gather_state);
      gd_hi[1] = returning && returned.high ? line[returned.bin + 10'd1] : next_random(gather_state);
    end
    for (int l = 0; l < 2; l++)
      if (read_returns[l])
        acc_dout1[l] = read_data[l];
      else if (l == 1)
        acc_dout1[l] = next_random(gather_state);
  end

  // read data is not valid before the falling edge
  always @(posedge core_clk)
    acc_dout1[1] <= next_random(edge_state);

  // every output comes from a flop, so none moves between the falling and the rising edge
  always @(negedge core_clk) begin
    logic [1:0][VISIBLE_BITS-1:0] early;
    int assertions;
    #0.5ns;
    assertions = reset_assertions;
    early = {visible(1), visible(0)};
    #5ns;
    if (checks_on && core_rst_n && assertions == reset_assertions && early !== {visible(1), visible(0)})
      fail("an output changed between the falling and the rising clock edge");
  end

  // stimulus
  function automatic void drive_controls();
    if (!core_rst_n) begin
      // the dut idles and the twin takes anything, since no input counts in reset
      geo_valid = {1'(next_random(free_state)), 1'b0};
      ctl_start = {1'(next_random(free_state)), 1'b0};
      dr_read = {1'(next_random(free_state)), 1'b0};
      geo_addr[1] = 3'(next_random(free_state));
      geo_data[1] = next_random(free_state);
      ctl_first = {1'(next_random(free_state)), 1'b0};
      ctl_void = {1'(next_random(free_state)), 1'b0};
      dr_pixel[1] = 8'(next_random(free_state));
    end else begin
      geo_valid = {2{control.geo_valid}};
      ctl_start = {2{control.ctl_start}};
      dr_read = {2{control.dr_read}};
      if (control.geo_valid) begin
        geo_addr = {2{control.geo_addr}};
        geo_data = {2{control.geo_data}};
      end else begin
        geo_addr[1] = 3'(next_random(free_state));
        geo_data[1] = next_random(free_state);
      end
      if (control.ctl_start) begin
        ctl_first = {2{control.ctl_first}};
        ctl_void = {2{control.ctl_void}};
      end else begin
        ctl_first = {1'(next_random(free_state)), 1'b0};
        ctl_void = {1'(next_random(free_state)), 1'b0};
      end
      if (control.dr_read)
        dr_pixel = {2{control.dr_pixel}};
      else
        dr_pixel[1] = 8'(next_random(free_state));
    end
    scan_in = 4'(next_random(free_state));
  endfunction

  // one cycle of inputs, driven a little after the falling edge
  task automatic cycle_with(input control_t next);
    @(negedge core_clk);
    #1ns;
    if (core_rst_n) begin
      if (next.ctl_start)
        start_expectation(next.ctl_first, next.ctl_void);
      if (next.geo_valid) begin
        shadow[next.geo_addr] = next.geo_data;
        shadow_known[next.geo_addr] = 1'b1;
      end
    end
    control = core_rst_n ? next : '0;
    drive_controls();
  endtask

  task automatic idle_cycles(input int count);
    for (int i = 0; i < count; i++)
      cycle_with('0);
  endtask

  // coefficient writes are taken from the queue at random
  function automatic void maybe_write(inout control_t next, input int percent);
    coefficient_write_t write;
    if (pending_writes.size() == 0 || !chance(percent))
      return;
    write = pending_writes.pop_front();
    next.geo_valid = 1'b1;
    next.geo_addr = write.address;
    next.geo_data = write.data;
  endfunction

  task automatic flush_writes();
    control_t next;
    while (pending_writes.size() > 0) begin
      next = '0;
      maybe_write(next, 60);
      cycle_with(next);
    end
  endtask

  // geometries that exercise each gather rule, and random ones
  function automatic coeff_t random_coefficients();
    record_t record;
    coeff_t coeff;
    record = '0;
    record.wave_ratio = ratio_q24(random_real(0.0, 255.0));
    record.e1 = bins_q20(random_real(-2.0, 2.0));
    record.e2 = bins_q20(random_real(-0.1, 0.1));
    record.f1 = bins_q20(random_real(-0.05, 0.05));
    record.d2 = bins_q28(random_real(-4.0e-4, 4.0e-4));
    case (random_range(0, 9))
      0: begin
        record.r0 = bins_q20(random_real(10.0, 700.0));
        record.d1 = bins_q20(1.0);
        record.d2 = 0;
        record.f1 = 0;
      end
      1: begin
        record.r0 = bins_q20(random_real(300.0, 1000.0));
        record.d1 = bins_q20(-1.0);
        record.d2 = 0;
        record.f1 = 0;
      end
      2: begin
        record.r0 = bins_q20(random_real(0.0, 1022.0));
        record.d1 = 0;
        record.d2 = 0;
        record.f1 = 0;
      end
      3: begin
        record.r0 = bins_q20(random_real(250.0, 750.0));
        record.d1 = bins_q20(random_real(-0.9, 0.9));
      end
      4: begin
        record.r0 = bins_q20(random_real(380.0, 640.0));
        record.d1 = bins_q20(random_real(-1.5, 1.5));
        record.d2 = bins_q28(random_real(-0.01, 0.01));
      end
      5: begin
        record.r0 = bins_q20(random_real(900.0, 1022.9));
        record.d1 = bins_q20(random_real(0.2, 1.2));
      end
      6: begin
        record.r0 = bins_q20(random_real(-200.0, -0.1));
        record.d1 = bins_q20(random_real(0.5, 1.5));
      end
      7: begin
        record.r0 = bins_q20(random_real(0.0, 100.0));
        record.d1 = bins_q20(random_real(2.0, 3.5));
      end
      8: begin
        record.r0 = bins_q20(random_real(600.0, 900.0));
        record.d1 = bins_q20(-1.2);
        record.d2 = bins_q28(0.01);
      end
      default: record.r0 = chance(50) ? random32() : bins_q20(random_real(1100.0, 2000.0));
    endcase
    coeff = lane_coefficients(record, random_range(0, 3));
    if (chance(25)) begin
      coeff.phase0 = random32();
      coeff.phase_step = random32();
      coeff.phase_step2 = random32();
    end
    return coeff;
  endfunction

  function automatic void queue_geometry(input int count = 6);
    coeff_t coeff;
    logic [31:0] words [6];
    int order [6];
    int swap;
    int other;
    coeff = random_coefficients();
    words = '{coeff.range0, coeff.range_step, coeff.range_step2, coeff.phase0, coeff.phase_step, coeff.phase_step2};
    foreach (order[i])
      order[i] = i;
    for (int i = 5; i > 0; i--) begin
      other = random_range(0, i);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    for (int i = 0; i < count; i++)
      pending_writes.push_back('{address: 3'(order[i]), data: words[order[i]]});
  endfunction

  function automatic void choose_gather();
    stall_left = 0;
    case (random_range(0, 3))
      0: begin
        grant_percent = 100;
        stall_percent = 0;
      end
      1: begin
        grant_percent = random_range(60, 99);
        stall_percent = 0;
      end
      2: begin
        grant_percent = random_range(20, 60);
        stall_percent = 0;
      end
      default: begin
        grant_percent = random_range(50, 100);
        stall_percent = random_range(1, 3);
      end
    endcase
  endfunction

  // resets: asserted at any point of a cycle, released just after a rising edge as from the top's
  // synchronizer
  task automatic core_reset(input real phase = -1.0);
    real asserted;
    real hold;
    if (phase < 0.0)
      phase = random_real(0.5, 10.0);
    if (phase > 4.9 && phase < 5.6)
      phase = 4.5;
    #(phase * 1ns);
    core_rst_n = 1'b0;
    checks_on = 1'b1;
    asserted = now_ns();
    resets_applied++;
    foreach (shadow_known[i])
      shadow_known[i] = 1'b0;
    pending_writes.delete();
    hold = CORE_RESET_NS + real'(random_range(0, 3)) * core_period;
    while (now_ns() - asserted < hold)
      cycle_with('0);
    @(posedge core_clk);
    #1ns;
    core_rst_n = 1'b1;
  endtask

  // a pulse, with the next coefficients written while it runs; a reset may cut it short
  task automatic run_pulse(input bit first, input bit void_pulse, input int reset_after = -1,
                           input int read_pixel = -1);
    control_t next;
    int cycles;
    next = '0;
    next.ctl_start = 1'b1;
    next.ctl_first = first;
    next.ctl_void = void_pulse;
    if (read_pixel >= 0) begin
      next.dr_read = 1'b1;
      next.dr_pixel = 8'(read_pixel);
    end
    maybe_write(next, 25);
    cycle_with(next);
    pulses_started++;
    cycles = 0;
    forever begin
      if (cycles == reset_after) begin
        core_reset();
        return;
      end
      next = '0;
      maybe_write(next, 8);
      cycle_with(next);
      cycles++;
      if (ctl_done[0] === 1'b1)
        break;
      if (cycles > PULSE_TIMEOUT) begin
        fail("the pulse did not end");
        return;
      end
    end
  endtask

  // drain reads, at most one every second cycle
  task automatic drain(input int count, input bit in_order, input int reset_after = -1);
    control_t next;
    for (int i = 0; i < count; i++) begin
      if (i == reset_after) begin
        core_reset();
        return;
      end
      next = '0;
      next.dr_read = 1'b1;
      next.dr_pixel = in_order ? 8'(i) : 8'(random32());
      maybe_write(next, 10);
      cycle_with(next);
      for (int gap = chance(70) ? 1 : random_range(2, 4); gap > 0; gap--) begin
        next = '0;
        maybe_write(next, 10);
        cycle_with(next);
      end
    end
  endtask

  task automatic idle_work();
    case (random_range(0, 3))
      0: ;
      1: drain(random_range(1, 8), 1'b0);
      default: drain(PIXELS, 1'b1);
    endcase
    idle_cycles(random_range(0, 3));
  endtask

  // the first reset acts before the first rising edge, so that nothing runs from the start state
  task automatic power_up();
    core_reset(random_real(0.5, 4.5));
  endtask

  // random draws one to a statement, since simulators evaluate arguments in different orders
  task automatic test_pulses();
    bit first;
    bit void_pulse;
    int read_pixel;
    power_up();
    queue_geometry();
    flush_writes();
    for (int p = 0; p < 24; p++) begin
      queue_geometry();
      choose_gather();
      first = chance(25) || p == 0;
      void_pulse = chance(12);
      read_pixel = chance(20) ? random_range(0, 255) : -1;
      run_pulse(first, void_pulse, -1, read_pixel);
      idle_work();
    end
    idle_cycles(20);
  endtask

  // each reset in mid-traffic, then an access in the first cycle after it
  task automatic test_resets();
    control_t next;
    int skipped;
    int resets_before;
    bit first;
    bit void_pulse;
    power_up();
    queue_geometry();
    flush_writes();
    for (int r = 0; r < 16; r++) begin
      queue_geometry();
      choose_gather();
      resets_before = resets_applied;
      first = chance(50);
      void_pulse = chance(12);
      case (r % 4)
        0: run_pulse(first, void_pulse, random_range(0, 700));
        1: begin
          run_pulse(first, 1'b0);
          drain(PIXELS, 1'b1, random_range(0, 40));
        end
        2: run_pulse(first, void_pulse, random_range(0, 3));
        default: begin
          idle_cycles(random_range(0, 5));
          core_reset();
        end
      endcase
      // a pulse that ended before its reset is followed by one while idle
      if (resets_applied == resets_before)
        core_reset();

      case (random_range(0, 3))
        0: begin
          queue_geometry();
          next = '0;
          maybe_write(next, 100);
          cycle_with(next);
          flush_writes();
        end
        1: run_pulse(chance(50), 1'b1);
        2: drain(random_range(1, 6), 1'b0);
        default: begin
          // an unwritten coefficient keeps its reset value, the same in both lanes
          skipped = random_range(1, 5);
          queue_geometry(6 - skipped);
          next = '0;
          maybe_write(next, 100);
          cycle_with(next);
          flush_writes();
          run_pulse(chance(50), 1'b0);
        end
      endcase
      queue_geometry();
      flush_writes();
      choose_gather();
      first = chance(30);
      void_pulse = chance(12);
      run_pulse(first, void_pulse);
      idle_work();
    end
    idle_cycles(20);
  endtask

  // watchdog
  initial begin
    #3ms;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int failures;
    #1ns;
    failures = self_check();
    if (failures > 0)
      fail($sformatf("model self check: %0d wrong values", failures));
    case (test_name)
      "pulses": test_pulses();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (pulses_started == 0 || pulses_finished == 0)
      fail("no pulse ran");
    $display("%s: %0d pulses started, %0d finished (%0d to %0d cycles), %0d words, %0d requests and %0d drain reads checked, %0d resets, %0d core cycles, %0d errors",
             test_name, pulses_started, pulses_finished, shortest_pulse, longest_pulse, words_checked,
             requests_checked, drain_reads_checked, resets_applied, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
