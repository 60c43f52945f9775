module bpa_interp (
    input  logic        clock,
    input  logic        reset_n,

    input  logic        pop,
    input  logic        pop_low_wanted,
    input  logic        pop_high_wanted,
    input  logic [31:0] pop_low,
    input  logic [31:0] pop_high,
    input  logic [7:0]  pop_fraction,

    output logic [15:0] sample_i,
    output logic [15:0] sample_q
);

    // bin pair of the current pixel
    logic [31:0] window_low;
    logic [31:0] window_high;
    logic [31:0] pair_low;
    logic [31:0] pair_high;

    always_comb begin
        pair_low  = window_low;
        pair_high = window_high;
        if (pop_low_wanted && pop_high_wanted) begin
            pair_low  = pop_low;
            pair_high = pop_high;
        end else if (pop_high_wanted) begin
            pair_low  = window_high;
            pair_high = pop_high;
        end else if (pop_low_wanted) begin
            pair_low  = pop_low;
            pair_high = window_low;
        end
    end

    // differences
    logic signed [16:0] difference_i;
    logic signed [16:0] difference_q;
    logic        [7:0]  fraction;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            window_low   <= '0;
            window_high  <= '0;
            difference_i <= '0;
            difference_q <= '0;
            fraction     <= '0;
        end else if (pop) begin
            window_low   <= pair_low;
            window_high  <= pair_high;
            difference_i <= $signed({pair_high[15], pair_high[15:0]}) - $signed({pair_low[15], pair_low[15:0]});
            difference_q <= $signed({pair_high[31], pair_high[31:16]}) - $signed({pair_low[31], pair_low[31:16]});
            fraction     <= pop_fraction;
        end
    end

    // scaled differences
    logic signed [23:0] product_i;
    logic signed [23:0] product_q;
    logic        [15:0] scaled_i;
    logic        [15:0] scaled_q;
    logic        [15:0] base_i;
    logic        [15:0] base_q;

    assign product_i = difference_i * $signed({1'b0, fraction});
    assign product_q = difference_q * $signed({1'b0, fraction});

    // only the low 16 bits of the floored quotient reach the sum, which wraps
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            scaled_i <= '0;
            scaled_q <= '0;
            base_i   <= '0;
            base_q   <= '0;
        end else begin
            scaled_i <= 16'(product_i >>> 8);
            scaled_q <= 16'(product_q >>> 8);
            base_i   <= window_low[15:0];
            base_q   <= window_low[31:16];
        end
    end

    // samples
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sample_i <= '0;
            sample_q <= '0;
        end else begin
            sample_i <= base_i + scaled_i;
            sample_q <= base_q + scaled_q;
        end
    end

endmodule
