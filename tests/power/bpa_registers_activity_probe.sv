module bpa_registers_activity_probe (
    input logic        clock,
    input logic        reset_n,
    input logic [1:0]  state_q,
    input logic        request_sync,
    input logic        seen_low_q,
    input logic        write_access,
    input logic [9:0]  index_q,
    input logic        tile_done,
    input logic        line_error,
    input logic        pulse_end,
    input logic [31:0] wdata_q,
    input logic [31:0] geo_data_q
);

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] EXECUTE = 2'd1;

    bpa_activity_counter #(.GROUP("index_q, write_q, wdata_q"), .FLOPS(43)) u_request (
        .clock (clock), .reset_n (reset_n), .enable (state_q == IDLE && request_sync && seen_low_q), .changed (1'b0));
    bpa_activity_counter #(.GROUP("rdata_q, error_q"), .FLOPS(33)) u_response (
        .clock (clock), .reset_n (reset_n), .enable (state_q == EXECUTE), .changed (1'b0));
    bpa_activity_counter #(.GROUP("geo_data_q"), .FLOPS(32)) u_geo_data (
        .clock (clock), .reset_n (reset_n), .enable (state_q == EXECUTE), .changed (geo_data_q != wdata_q));
    bpa_activity_counter #(.GROUP("tile_pulses_q"), .FLOPS(16)) u_tile_pulses (
        .clock (clock), .reset_n (reset_n), .enable (write_access && index_q == 10'd5), .changed (1'b0));
    bpa_activity_counter #(.GROUP("pulse_limit_q"), .FLOPS(16)) u_pulse_limit (
        .clock (clock), .reset_n (reset_n), .enable (write_access && index_q == 10'd19), .changed (1'b0));
    bpa_activity_counter #(.GROUP("max_cycles_q"), .FLOPS(16)) u_max_cycles (
        .clock (clock), .reset_n (reset_n), .enable ((write_access && index_q == 10'd18) || pulse_end), .changed (1'b0));
    bpa_activity_counter #(.GROUP("tile_count_q"), .FLOPS(16)) u_tile_count (
        .clock (clock), .reset_n (reset_n), .enable (tile_done), .changed (1'b0));
    bpa_activity_counter #(.GROUP("line_drops_q"), .FLOPS(16)) u_line_drops (
        .clock (clock), .reset_n (reset_n), .enable (line_error), .changed (1'b0));

endmodule

bind bpa_registers bpa_registers_activity_probe registers_activity (.*);
