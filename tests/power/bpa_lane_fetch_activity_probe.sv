module bpa_lane_fetch_activity_probe (
    input logic       clock,
    input logic       reset_n,
    input logic       push,
    input logic       pixel_valid,
    input logic [2:0] count,
    input logic       full,
    input logic [1:0] write_pointer,
    input logic       returning,
    input logic [1:0] returning_tag,
    input logic       gd_valid
);

    for (genvar e = 0; e < 4; e++) begin : g_entry
        bpa_activity_counter #(.GROUP($sformatf("return buffer context %0d", e)), .FLOPS(25)) u_context (
            .clock   (clock),
            .reset_n (reset_n),
            .enable  (pixel_valid && write_pointer == 2'(e) && !full),
            .changed (push && write_pointer == 2'(e))
        );
        bpa_activity_counter #(.GROUP($sformatf("return buffer data %0d", e)), .FLOPS(64)) u_data (
            .clock   (clock),
            .reset_n (reset_n),
            .enable  (returning && returning_tag == 2'(e)),
            .changed (gd_valid && returning_tag == 2'(e))
        );
    end

endmodule

bind bpa_lane_fetch bpa_lane_fetch_activity_probe fetch_activity (.*);
