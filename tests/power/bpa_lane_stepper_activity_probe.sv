module bpa_lane_stepper_activity_probe (
    input logic clock,
    input logic reset_n,
    input logic start,
    input logic pixel_valid,
    input logic pixel_taken,
    input logic geo_valid
);

    bpa_activity_counter #(.GROUP("range, range_step, phase, phase_step, remaining"), .FLOPS(153)) u_working (
        .clock (clock), .reset_n (reset_n), .enable (start || (pixel_valid && pixel_taken)), .changed (1'b0));
    bpa_activity_counter #(.GROUP("shadow coefficients (gated at release 1.3)"), .FLOPS(192)) u_shadow (
        .clock (clock), .reset_n (reset_n), .enable (geo_valid), .changed (1'b0));

endmodule

bind bpa_lane_stepper bpa_lane_stepper_activity_probe stepper_activity (.*);
