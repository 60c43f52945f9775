module bpa_rotator #(
    parameter int PHASOR_WIDTH = 12
) (
    input  logic                    clock,
    input  logic                    reset_n,

    input  logic [15:0]             sample_i,
    input  logic [15:0]             sample_q,
    input  logic [PHASOR_WIDTH-2:0] magnitude,
    input  logic                    magnitude_negative,
    input  logic                    cos_valid,
    input  logic                    sin_valid,

    output logic [16:0]             rotated_i,
    output logic [16:0]             rotated_q
);

    localparam int PRODUCT_WIDTH = PHASOR_WIDTH + 15;
    localparam int SUM_WIDTH     = PHASOR_WIDTH + 16;

    // shared multipliers, cosine then sine
    logic signed [PRODUCT_WIDTH-1:0] product_i;
    logic signed [PRODUCT_WIDTH-1:0] product_q;

    assign product_i = PRODUCT_WIDTH'($signed(sample_i) * $signed({1'b0, magnitude}));
    assign product_q = PRODUCT_WIDTH'($signed(sample_q) * $signed({1'b0, magnitude}));

    logic signed [PRODUCT_WIDTH-1:0] i_cos;
    logic signed [PRODUCT_WIDTH-1:0] q_cos;
    logic signed [PRODUCT_WIDTH-1:0] i_sin;
    logic signed [PRODUCT_WIDTH-1:0] q_sin;
    logic                            cos_negative;
    logic                            sin_negative;
    logic                            sum_step;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            i_cos        <= '0;
            q_cos        <= '0;
            i_sin        <= '0;
            q_sin        <= '0;
            cos_negative <= 1'b0;
            sin_negative <= 1'b0;
            sum_step     <= 1'b0;
        end else begin
            if (cos_valid) begin
                i_cos        <= product_i;
                q_cos        <= product_q;
                cos_negative <= magnitude_negative;
            end
            if (sin_valid) begin
                i_sin        <= product_i;
                q_sin        <= product_q;
                sin_negative <= magnitude_negative;
            end
            sum_step <= sin_valid;
        end
    end

    // signed sums with rounding
    // a term is negated as its complement plus one, and the ones join the rounding constant
    logic [SUM_WIDTH-1:0] flip_i_cos;
    logic [SUM_WIDTH-1:0] flip_q_cos;
    logic [SUM_WIDTH-1:0] flip_i_sin;
    logic [SUM_WIDTH-1:0] flip_q_sin;
    logic [SUM_WIDTH-1:0] round_i;
    logic [SUM_WIDTH-1:0] round_q;
    logic [SUM_WIDTH-1:0] sum_i;
    logic [SUM_WIDTH-1:0] sum_q;

    assign flip_i_cos = SUM_WIDTH'(i_cos) ^ {SUM_WIDTH{cos_negative}};
    assign flip_q_cos = SUM_WIDTH'(q_cos) ^ {SUM_WIDTH{cos_negative}};
    assign flip_i_sin = SUM_WIDTH'(i_sin) ^ {SUM_WIDTH{sin_negative}};
    assign flip_q_sin = SUM_WIDTH'(q_sin) ^ {SUM_WIDTH{!sin_negative}};
    assign round_i    = (SUM_WIDTH'(1) << (PHASOR_WIDTH - 2)) + SUM_WIDTH'(cos_negative) + SUM_WIDTH'(!sin_negative);
    assign round_q    = (SUM_WIDTH'(1) << (PHASOR_WIDTH - 2)) + SUM_WIDTH'(sin_negative) + SUM_WIDTH'(cos_negative);
    assign sum_i      = flip_i_cos + flip_q_sin + round_i;
    assign sum_q      = flip_i_sin + flip_q_cos + round_q;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            rotated_i <= '0;
            rotated_q <= '0;
        end else if (sum_step) begin
            rotated_i <= 17'(sum_i >> (PHASOR_WIDTH - 1));
            rotated_q <= 17'(sum_q >> (PHASOR_WIDTH - 1));
        end
    end

endmodule
