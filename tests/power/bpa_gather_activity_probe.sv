module bpa_gather_activity_probe (
    input logic             clock,
    input logic             reset_n,
    input logic [3:0]       bank_csb_q,
    input logic [3:0][31:0] bank_data_q,
    input logic [3:0][31:0] bank_dout
);

    logic [3:0] read_q = 4'b0;

    always @(posedge clock)
        read_q <= ~bank_csb_q;

    for (genvar b = 0; b < 4; b++) begin : g_bank
        bpa_activity_counter #(.GROUP($sformatf("bank_data_q[%0d]", b)), .FLOPS(32)) u_count (
            .clock   (clock),
            .reset_n (reset_n),
            .enable  (read_q[b]),
            .changed (1'b0)
        );
    end

endmodule

bind bpa_gather bpa_gather_activity_probe gather_activity (.*);
