module bpa_reset_sync (
    input  logic clock,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clock or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // test mode hands the reset pin straight to the flops
    // the multiplexer is a kit cell, so that synthesis cannot fold it into its loads and the reset tree
    // starts at its output
    sky130_fd_sc_hd__mux2_2 u_test_mux (
        .A0 (stage2),
        .A1 (reset_in_n),
        .S  (test_mode),
        .X  (reset_out_n)
    );

endmodule
