package bpa_model_pkg;

  // must follow the RTL's PHASOR_WIDTH
  localparam int PHASOR_WIDTH = 14;

  localparam int LANES = 4;
  localparam int LANE_PIXELS = 256;
  localparam int TILE_PIXELS = 1024;
  localparam int LINE_BINS = 1024;
  localparam int LINE_BEATS = 512;
  localparam int TABLE_SIZE = 1 << (PHASOR_WIDTH - 2);

  typedef logic [31:0] bin_t;
  typedef bin_t line_t [LINE_BINS];

  typedef struct packed {
    logic [31:0] r0;
    logic [31:0] d1;
    logic [31:0] d2;
    logic [31:0] e1;
    logic [31:0] e2;
    logic [31:0] f1;
    logic [31:0] wave_ratio;
  } record_t;

  typedef struct packed {
    logic [31:0] range0;
    logic [31:0] range_step;
    logic [31:0] range_step2;
    logic [31:0] phase0;
    logic [31:0] phase_step;
    logic [31:0] phase_step2;
  } coeff_t;

  typedef struct packed {
    logic in_range;
    logic signed [11:0] bin;
    logic [7:0] fraction;
    logic [31:0] phase;
  } pixel_t;

  typedef struct packed {
    logic signed [16:0] i;
    logic signed [16:0] q;
  } rotated_t;

  // fixed-point conversion, round to nearest
  function automatic logic [31:0] to_fixed(real value, int fraction_bits);
    real scaled;
    longint whole;
    scaled = value * (2.0 ** fraction_bits);
    whole = longint'($floor(scaled + 0.5));
    return whole[31:0];
  endfunction

  function automatic logic [31:0] bins_q20(real value);
    return to_fixed(value, 20);
  endfunction

  function automatic logic [31:0] bins_q28(real value);
    return to_fixed(value, 28);
  endfunction

  function automatic logic [31:0] ratio_q24(real value);
    return to_fixed(value, 24);
  endfunction

  // product slice, signed coefficient times unsigned ratio
  function automatic logic [31:0] phase_slice(logic [31:0] coefficient, logic [31:0] ratio, int low);
    logic [63:0] product;
    product = {{32{coefficient[31]}}, coefficient} * {32'b0, ratio};
    return product[low +: 32];
  endfunction

  function automatic coeff_t lane_coefficients(record_t record, int lane);
    coeff_t coeff;
    logic [31:0] range0;
    logic [31:0] offset;
    logic [31:0] step;
    range0 = record.r0;
    offset = record.e1;
    step = record.d1;
    for (int j = 0; j < lane; j++) begin
      range0 = range0 + offset;
      offset = offset + record.e2;
      step = step + record.f1;
    end
    coeff.range0 = range0;
    coeff.range_step = step;
    coeff.range_step2 = record.d2;
    coeff.phase0 = phase_slice(range0, record.wave_ratio, 12);
    coeff.phase_step = phase_slice(step, record.wave_ratio, 12);
    coeff.phase_step2 = phase_slice(record.d2, record.wave_ratio, 20);
    return coeff;
  endfunction

  // range and phase of every pixel of one lane
  function automatic void lane_pixels(coeff_t coeff, bit void_pulse, output pixel_t pixels [LANE_PIXELS]);
    logic [39:0] range;
    logic [39:0] step;
    logic [39:0] step2;
    logic [31:0] phase;
    logic [31:0] phase_step;
    range = {coeff.range0, 8'b0};
    step = {coeff.range_step, 8'b0};
    step2 = {{8{coeff.range_step2[31]}}, coeff.range_step2};
    phase = coeff.phase0;
    phase_step = coeff.phase_step;
    for (int n = 0; n < LANE_PIXELS; n++) begin
      pixels[n].bin = range[39:28];
      pixels[n].fraction = range[27:20];
      pixels[n].phase = phase;
      pixels[n].in_range = !void_pulse && !range[39] && range[39:28] <= 12'd1022;
      range = range + step;
      step = step + step2;
      phase = phase + phase_step;
      phase_step = phase_step + coeff.phase_step2;
    end
  endfunction

  // one component, a + floor(f (b - a) / 256)
  function automatic logic signed [15:0] interpolate(logic signed [15:0] low, logic signed [15:0] high, logic [7:0] fraction);
    logic signed [17:0] difference;
    logic signed [26:0] product;
    logic signed [26:0] sum;
    difference = 18'(high) - 18'(low);
    product = 27'(difference) * $signed({1'b0, fraction});
    sum = 27'(low) + (product >>> 8);
    return sum[15:0];
  endfunction

  function automatic int quarter_wave(int index);
    real amplitude;
    real angle;
    amplitude = real'((1 << (PHASOR_WIDTH - 1)) - 1);
    angle = 2.0 * 3.14159265358979323846 * (real'(index) + 0.5) / real'(1 << PHASOR_WIDTH);
    return int'($floor(amplitude * $sin(angle) + 0.5));
  endfunction

  // cos and sin of the phasor index u
  function automatic void phasor(logic [PHASOR_WIDTH-1:0] index, output int cosine, output int sine);
    int offset;
    int mirror;
    offset = int'(index[PHASOR_WIDTH-3:0]);
    mirror = TABLE_SIZE - 1 - offset;
    case (index[PHASOR_WIDTH-1:PHASOR_WIDTH-2])
      2'd0: begin cosine = quarter_wave(mirror); sine = quarter_wave(offset); end
      2'd1: begin cosine = -quarter_wave(offset); sine = quarter_wave(mirror); end
      2'd2: begin cosine = -quarter_wave(mirror); sine = -quarter_wave(offset); end
      default: begin cosine = quarter_wave(offset); sine = -quarter_wave(mirror); end
    endcase
  endfunction

  function automatic rotated_t rotate(logic signed [15:0] i, logic signed [15:0] q, logic [31:0] phase);
    rotated_t result;
    int cosine;
    int sine;
    longint real_part;
    longint imaginary_part;
    phasor(phase[31 -: PHASOR_WIDTH], cosine, sine);
    real_part = longint'(i) * cosine - longint'(q) * sine;
    imaginary_part = longint'(i) * sine + longint'(q) * cosine;
    real_part = (real_part + (longint'(1) << (PHASOR_WIDTH - 2))) >>> (PHASOR_WIDTH - 1);
    imaginary_part = (imaginary_part + (longint'(1) << (PHASOR_WIDTH - 2))) >>> (PHASOR_WIDTH - 1);
    result.i = real_part[16:0];
    result.q = imaginary_part[16:0];
    return result;
  endfunction

  // rotated sample of one pixel, zero when out of range
  function automatic rotated_t pixel_value(input line_t line, pixel_t pixel);
    rotated_t zero;
    bin_t low;
    bin_t high;
    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;
    zero = '0;
    if (!pixel.in_range)
      return zero;
    low = line[pixel.bin[9:0]];
    high = line[pixel.bin[9:0] + 10'd1];
    sample_i = interpolate(low[15:0], high[15:0], pixel.fraction);
    sample_q = interpolate(low[31:16], high[31:16], pixel.fraction);
    return rotate(sample_i, sample_q, pixel.phase);
  endfunction

  class tile_model;
    logic [31:0] acc_i [TILE_PIXELS];
    logic [31:0] acc_q [TILE_PIXELS];
    int pulses;

    function new();
      pulses = 0;
      foreach (acc_i[n]) begin
        acc_i[n] = 'x;
        acc_q[n] = 'x;
      end
    endfunction

    // lane j pixel n lands at output index 4n + j
    function void add_pulse(input line_t line, record_t record, bit void_pulse);
      pixel_t pixels [LANE_PIXELS];
      rotated_t value;
      int index;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_pixels(lane_coefficients(record, lane), void_pulse, pixels);
        for (int n = 0; n < LANE_PIXELS; n++) begin
          index = 4 * n + lane;
          value = pixel_value(line, pixels[n]);
          if (pulses == 0) begin
            acc_i[index] = 32'(value.i);
            acc_q[index] = 32'(value.q);
          end else begin
            acc_i[index] = acc_i[index] + 32'(value.i);
            acc_q[index] = acc_q[index] + 32'(value.q);
          end
        end
      end
      pulses++;
    endfunction

    function logic [63:0] image(int index);
      return {acc_q[index], acc_i[index]};
    endfunction
  endclass

  // hand-computed values, for W = 12 only where stated
  function automatic int self_check();
    int failures;
    record_t record;
    coeff_t coeff;
    rotated_t value;
    pixel_t pixels [LANE_PIXELS];
    pixel_t pixel;
    line_t line;
    int cosine;
    int sine;
    failures = 0;

    if (PHASOR_WIDTH == 12) begin
      if (quarter_wave(0) !== 2) failures++;
      if (quarter_wave(1) !== 5) failures++;
      if (quarter_wave(511) !== 1446) failures++;
      if (quarter_wave(512) !== 1449) failures++;
      if (quarter_wave(1023) !== 2047) failures++;
      phasor(12'd0, cosine, sine);
      if (cosine !== 2047 || sine !== 2) failures++;
      phasor(12'd1024, cosine, sine);
      if (cosine !== -2 || sine !== 2047) failures++;
      phasor(12'd3071, cosine, sine);
      if (cosine !== -2 || sine !== -2047) failures++;
      value = rotate(16'sd1000, 16'sd0, 32'h0);
      if (value.i !== 17'sd1000 || value.q !== 17'sd1) failures++;
      value = rotate(16'sd1000, 16'sd0, 32'h4000_0000);
      if (value.i !== -17'sd1 || value.q !== 17'sd1000) failures++;
      value = rotate(-16'sd32768, -16'sd32768, 32'h2000_0000);
      if (value.i !== 17'sd48 || value.q !== -17'sd46320) failures++;
    end

    if (interpolate(16'sd100, -16'sd100, 8'd128) !== 16'sd0) failures++;
    if (interpolate(16'sd100, -16'sd100, 8'd1) !== 16'sd99) failures++;
    if (interpolate(-16'sd32768, 16'sd32767, 8'd255) !== 16'sd32511) failures++;
    if (interpolate(16'sd7, 16'sd7, 8'd200) !== 16'sd7) failures++;

    record = '0;
    record.r0 = bins_q20(300.25);
    record.e1 = bins_q20(0.25);
    record.e2 = bins_q20(0.5);
    record.d1 = bins_q20(1.0);
    record.f1 = bins_q20(-0.125);
    record.d2 = bins_q28(-0.5);
    record.wave_ratio = ratio_q24(1.0);
    coeff = lane_coefficients(record, 3);
    if (coeff.range0 !== bins_q20(302.5)) failures++;
    if (coeff.range_step !== bins_q20(0.625)) failures++;
    if (coeff.phase0 !== 32'h8000_0000) failures++;
    if (coeff.phase_step !== 32'hA000_0000) failures++;
    if (coeff.phase_step2 !== 32'h8000_0000) failures++;
    lane_pixels(coeff, 1'b0, pixels);
    if (pixels[0].bin !== 12'sd302 || pixels[0].fraction !== 8'd128) failures++;
    if (pixels[1].bin !== 12'sd303 || pixels[1].fraction !== 8'd32) failures++;
    if (pixels[2].bin !== 12'sd303 || pixels[2].fraction !== 8'd64) failures++;
    if (pixels[2].phase !== 32'h4000_0000) failures++;

    record.wave_ratio = 32'hFFFF_FFFF;
    record.r0 = 32'hFFF0_0000;
    if (lane_coefficients(record, 0).phase0 !== 32'h0000_0100) failures++;

    record.r0 = bins_q20(1022.5);
    record.d1 = bins_q20(0.75);
    record.d2 = 0;
    lane_pixels(lane_coefficients(record, 0), 1'b0, pixels);
    if (!pixels[0].in_range || pixels[1].in_range || pixels[1].bin !== 12'sd1023) failures++;
    record.r0 = bins_q20(-0.5);
    record.d1 = bins_q20(0.5);
    lane_pixels(lane_coefficients(record, 0), 1'b0, pixels);
    if (pixels[0].in_range || pixels[0].bin !== -12'sd1 || !pixels[1].in_range) failures++;
    lane_pixels(lane_coefficients(record, 0), 1'b1, pixels);
    if (pixels[1].in_range) failures++;

    foreach (line[k])
      line[k] = {16'(-k), 16'(k)};
    pixel.in_range = 1'b1;
    pixel.bin = 12'sd700;
    pixel.fraction = 8'd64;
    pixel.phase = 32'h0;
    value = pixel_value(line, pixel);
    if (PHASOR_WIDTH == 12 && (value.i !== 17'sd700 || value.q !== -17'sd700)) failures++;
    return failures;
  endfunction

endpackage
