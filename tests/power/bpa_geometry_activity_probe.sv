module bpa_geometry_activity_probe (
    input logic       clock,
    input logic       reset_n,
    input logic [1:0] state_q,
    input logic [2:0] slot_q,
    input logic [6:0] word_write,
    input logic       push
);

    localparam logic [1:0] INIT = 2'd1;
    localparam logic [1:0] RUN = 2'd2;

    bpa_activity_counter #(.GROUP("ratio_q, second_q, range_curve_q, slope_step_q"), .FLOPS(128)) u_record (
        .clock (clock), .reset_n (reset_n), .enable (state_q == INIT), .changed (1'b0));
    bpa_activity_counter #(.GROUP("range_q, range_step_q, slope_q"), .FLOPS(96)) u_lane_terms (
        .clock (clock), .reset_n (reset_n), .enable (state_q == INIT || (state_q == RUN && slot_q[2:1] == 2'b11)),
        .changed (1'b0));
    bpa_activity_counter #(.GROUP("operand_q"), .FLOPS(32)) u_operand (
        .clock (clock), .reset_n (reset_n), .enable (state_q == RUN && slot_q <= 3'd2), .changed (1'b0));
    bpa_activity_counter #(.GROUP("geo_addr_q, geo_data_q"), .FLOPS(35)) u_output (
        .clock (clock), .reset_n (reset_n), .enable (state_q == RUN && slot_q != 3'd3), .changed (1'b0));
    bpa_activity_counter #(.GROUP("partial_q, pair_q, product_q"), .FLOPS(251)) u_products (
        .clock (clock), .reset_n (reset_n), .enable (state_q == RUN), .changed (1'b0));
    bpa_activity_counter #(.GROUP("staged words (gated at release 1.3)"), .FLOPS(224)) u_staged (
        .clock (clock), .reset_n (reset_n), .enable (|word_write), .changed (1'b0));
    bpa_activity_counter #(.GROUP("queue entries (gated at release 1.3)"), .FLOPS(448)) u_entries (
        .clock (clock), .reset_n (reset_n), .enable (push), .changed (1'b0));

endmodule

bind bpa_geometry bpa_geometry_activity_probe geometry_activity (.*);
