module bpa_clock_gate (
    input  logic clock,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clock
);

    // the kit's cell model is built of primitives that the formal frontend cannot read, so the proof takes
    // this latch and AND in its place
    logic enable_latched;

    always_latch begin
        if (!clock) begin
            enable_latched = enable || test_enable;
        end
    end

    assign gated_clock = clock && enable_latched;

endmodule
