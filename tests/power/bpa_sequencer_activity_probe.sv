module bpa_sequencer_activity_probe (
    input logic       clock,
    input logic       reset_n,
    input logic       start,
    input logic       tile_active_q,
    input logic       all_done,
    input logic [1:0] state_q
);

    bpa_activity_counter #(.GROUP("tile_limit_q"), .FLOPS(16)) u_tile_limit (
        .clock (clock), .reset_n (reset_n), .enable (start && !tile_active_q), .changed (1'b0));
    bpa_activity_counter #(.GROUP("last_cycles_q"), .FLOPS(16)) u_last_cycles (
        .clock (clock), .reset_n (reset_n), .enable (state_q == 2'd1 && all_done), .changed (1'b0));

endmodule

bind bpa_sequencer bpa_sequencer_activity_probe sequencer_activity (.*);
