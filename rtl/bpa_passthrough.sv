module bpa_passthrough (
    input  logic         clock,
    input  logic [127:0] data_in,
    output logic [127:0] data_out
);

    logic [127:0] data_q;

    always_ff @(posedge clock) begin
        data_q <= data_in;
    end

    assign data_out = data_q;

endmodule
