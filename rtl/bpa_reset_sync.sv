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
    assign reset_out_n = test_mode ? reset_in_n : stage2;

endmodule
