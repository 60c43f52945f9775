module bpa_lane #(
    parameter int PHASOR_WIDTH = 14
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out,

    input  logic        geo_valid,
    input  logic [2:0]  geo_addr,
    input  logic [31:0] geo_data,

    input  logic        ctl_start,
    input  logic        ctl_first,
    input  logic        ctl_void,
    output logic        ctl_busy,
    output logic        ctl_done,

    output logic        gq_valid,
    output logic [9:0]  gq_bin,
    output logic        gq_lo,
    output logic        gq_hi,
    input  logic        gq_grant,

    input  logic        gd_valid,
    input  logic [31:0] gd_lo,
    input  logic [31:0] gd_hi,

    output logic        acc_csb0,
    output logic        acc_web0,
    output logic [8:0]  acc_addr0,
    output logic [31:0] acc_din0,
    output logic        acc_csb1,
    output logic [8:0]  acc_addr1,
    input  logic [31:0] acc_dout1,

    input  logic        dr_read,
    input  logic [7:0]  dr_pixel
);

    // chains are stitched in the layout
    assign scan_out = 2'b00;

    // range and phase
    logic                    pixel_valid;
    logic [11:0]             pixel_bin;
    logic [7:0]              pixel_fraction;
    logic [PHASOR_WIDTH-1:0] pixel_phase;
    logic                    pixel_taken;

    bpa_lane_stepper #(
        .PHASOR_WIDTH (PHASOR_WIDTH)
    ) u_stepper (
        .clock          (core_clk),
        .reset_n        (core_rst_n),
        .scan_en        (scan_en),
        .geo_valid      (geo_valid),
        .geo_addr       (geo_addr),
        .geo_data       (geo_data),
        .start          (ctl_start),
        .pixel_valid    (pixel_valid),
        .pixel_bin      (pixel_bin),
        .pixel_fraction (pixel_fraction),
        .pixel_phase    (pixel_phase),
        .pixel_taken    (pixel_taken)
    );

    // gather and return buffer
    logic                    pop;
    logic                    pop_low_wanted;
    logic                    pop_high_wanted;
    logic [31:0]             pop_low;
    logic [31:0]             pop_high;
    logic [7:0]              pop_fraction;
    logic [PHASOR_WIDTH-1:0] pop_phase;
    logic                    pop_in_range;

    bpa_lane_fetch #(
        .PHASOR_WIDTH (PHASOR_WIDTH)
    ) u_fetch (
        .clock           (core_clk),
        .reset_n         (core_rst_n),
        .scan_en         (scan_en),
        .start           (ctl_start),
        .void_pulse      (ctl_void),
        .pixel_valid     (pixel_valid),
        .pixel_bin       (pixel_bin),
        .pixel_fraction  (pixel_fraction),
        .pixel_phase     (pixel_phase),
        .pixel_taken     (pixel_taken),
        .gq_valid        (gq_valid),
        .gq_bin          (gq_bin),
        .gq_lo           (gq_lo),
        .gq_hi           (gq_hi),
        .gq_grant        (gq_grant),
        .gd_valid        (gd_valid),
        .gd_lo           (gd_lo),
        .gd_hi           (gd_hi),
        .pop             (pop),
        .pop_low_wanted  (pop_low_wanted),
        .pop_high_wanted (pop_high_wanted),
        .pop_low         (pop_low),
        .pop_high        (pop_high),
        .pop_fraction    (pop_fraction),
        .pop_phase       (pop_phase),
        .pop_in_range    (pop_in_range)
    );

    // interpolation
    logic [15:0] sample_i;
    logic [15:0] sample_q;

    bpa_interp u_interp (
        .clock           (core_clk),
        .reset_n         (core_rst_n),
        .pop             (pop),
        .pop_low_wanted  (pop_low_wanted),
        .pop_high_wanted (pop_high_wanted),
        .pop_low         (pop_low),
        .pop_high        (pop_high),
        .pop_fraction    (pop_fraction),
        .sample_i        (sample_i),
        .sample_q        (sample_q)
    );

    // phasor
    logic [PHASOR_WIDTH-2:0] magnitude;
    logic                    magnitude_negative;
    logic                    cos_valid;
    logic                    sin_valid;

    bpa_sine_table #(
        .PHASOR_WIDTH (PHASOR_WIDTH)
    ) u_sine_table (
        .clock              (core_clk),
        .reset_n            (core_rst_n),
        .pop                (pop),
        .pop_phase          (pop_phase),
        .magnitude          (magnitude),
        .magnitude_negative (magnitude_negative),
        .cos_valid          (cos_valid),
        .sin_valid          (sin_valid)
    );

    // rotation
    logic [16:0] rotated_i;
    logic [16:0] rotated_q;

    bpa_rotator #(
        .PHASOR_WIDTH (PHASOR_WIDTH)
    ) u_rotator (
        .clock              (core_clk),
        .reset_n            (core_rst_n),
        .sample_i           (sample_i),
        .sample_q           (sample_q),
        .magnitude          (magnitude),
        .magnitude_negative (magnitude_negative),
        .cos_valid          (cos_valid),
        .sin_valid          (sin_valid),
        .rotated_i          (rotated_i),
        .rotated_q          (rotated_q)
    );

    // accumulation and drain reads
    bpa_accumulator u_accumulator (
        .clock        (core_clk),
        .reset_n      (core_rst_n),
        .start        (ctl_start),
        .first_pulse  (ctl_first),
        .pop          (pop),
        .pop_in_range (pop_in_range),
        .rotated_i    (rotated_i),
        .rotated_q    (rotated_q),
        .acc_csb0     (acc_csb0),
        .acc_web0     (acc_web0),
        .acc_addr0    (acc_addr0),
        .acc_din0     (acc_din0),
        .acc_csb1     (acc_csb1),
        .acc_addr1    (acc_addr1),
        .acc_dout1    (acc_dout1),
        .dr_read      (dr_read),
        .dr_pixel     (dr_pixel),
        .ctl_busy     (ctl_busy),
        .ctl_done     (ctl_done)
    );

endmodule
