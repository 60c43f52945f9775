module bpa_activity_counter #(
    parameter string GROUP = "",
    parameter int    FLOPS = 1
) (
    input logic clock,
    input logic reset_n,
    input logic enable,
    input logic changed
);

    timeunit 1ns;
    timeprecision 1ps;

    longint cycles = 0;
    longint enabled = 0;
    longint changes = 0;

    always @(posedge clock) begin
        if (reset_n === 1'b1) begin
            cycles++;
            if (enable === 1'b1)
                enabled++;
            if (changed === 1'b1)
                changes++;
            // a change outside the enable would be lost behind a gate
            if (changed === 1'b1 && enable !== 1'b1)
                $error("activity: %m: %s changes in a cycle without its enable", GROUP);
        end
    end

    final begin
        $display("activity: %m %s flops %0d enabled %0d changed %0d of %0d cycles, idle %0.4f", GROUP, FLOPS, enabled,
                 changes, cycles, cycles == 0 ? 0.0 : 1.0 - real'(enabled) / real'(cycles));
    end

endmodule
