module bpa_drain_activity_probe (
    input logic             clock,
    input logic             reset_n,
    input logic             arrive,
    input logic [64:0]      arrival,
    input logic [2:0]       store_write_q,
    input logic             to_store,
    input logic             from_store,
    input logic             output_free,
    input logic [64:0]      store_head,
    input logic [4:0]       stage_valid_q,
    input logic [4:0][1:0]  stage_lane_q,
    input logic [3:0][31:0] capture_q,
    input logic [3:0][31:0] acc_dout,
    input logic [31:0]      i_word_q,
    input logic             valid_q,
    input logic [63:0]      data_q,
    input logic             last_q,
    input logic             issue,
    input logic [9:0]       index_q,
    input logic [3:0][7:0]  pixel_q
);

    logic [64:0] output_next;

    assign output_next = from_store ? store_head : arrival;

    for (genvar e = 0; e < 6; e++) begin : g_store
        bpa_activity_counter #(.GROUP($sformatf("store_q[%0d]", e)), .FLOPS(65)) u_count (
            .clock   (clock),
            .reset_n (reset_n),
            .enable  (arrive && store_write_q == 3'(e)),
            .changed (to_store && store_write_q == 3'(e))
        );
    end

    for (genvar j = 0; j < 4; j++) begin : g_lane
        bpa_activity_counter #(.GROUP($sformatf("capture_q[%0d]", j)), .FLOPS(32)) u_capture (
            .clock   (clock),
            .reset_n (reset_n),
            .enable  ((stage_valid_q[2] && stage_lane_q[2] == 2'(j)) || (stage_valid_q[3] && stage_lane_q[3] == 2'(j))),
            .changed (1'b0)
        );
        bpa_activity_counter #(.GROUP($sformatf("pixel_q[%0d]", j)), .FLOPS(8)) u_pixel (
            .clock   (clock),
            .reset_n (reset_n),
            .enable  (issue && index_q[1:0] == 2'(j)),
            .changed (issue && index_q[1:0] == 2'(j) && pixel_q[j] != index_q[9:2])
        );
    end

    bpa_activity_counter #(.GROUP("i_word_q"), .FLOPS(32)) u_i_word (
        .clock   (clock),
        .reset_n (reset_n),
        .enable  (stage_valid_q[3]),
        .changed (1'b0)
    );

    bpa_activity_counter #(.GROUP("data_q, last_q"), .FLOPS(65)) u_output (
        .clock   (clock),
        .reset_n (reset_n),
        .enable  (from_store || (output_free && arrive)),
        .changed ((from_store || (output_free && arrive)) && output_next != {last_q, data_q})
    );

endmodule

bind bpa_drain bpa_drain_activity_probe drain_activity (.*);
