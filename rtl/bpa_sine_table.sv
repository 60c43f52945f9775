module bpa_sine_table #(
    parameter int PHASOR_WIDTH = 12
) (
    input  logic                    clock,
    input  logic                    reset_n,

    input  logic                    pop,
    input  logic [PHASOR_WIDTH-1:0] pop_phase,

    output logic [PHASOR_WIDTH-2:0] magnitude,
    output logic                    magnitude_negative,
    output logic                    cos_valid,
    output logic                    sin_valid
);

    localparam int INDEX_WIDTH = PHASOR_WIDTH - 2;

    // slot timing
    logic [PHASOR_WIDTH-1:0] phase;
    logic                    cos_step;
    logic                    sin_step;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            phase     <= '0;
            cos_step  <= 1'b0;
            sin_step  <= 1'b0;
            cos_valid <= 1'b0;
            sin_valid <= 1'b0;
        end else begin
            if (pop) begin
                phase <= pop_phase;
            end
            cos_step  <= pop;
            sin_step  <= cos_step;
            cos_valid <= sin_step;
            sin_valid <= cos_valid;
        end
    end

    // quadrant folding
    logic [1:0]             quadrant;
    logic [INDEX_WIDTH-1:0] offset;
    logic [INDEX_WIDTH-1:0] address;
    logic                   address_negative;

    assign quadrant = phase[PHASOR_WIDTH-1:PHASOR_WIDTH-2];
    assign offset   = phase[INDEX_WIDTH-1:0];

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            address          <= '0;
            address_negative <= 1'b0;
        end else if (cos_step) begin
            address          <= quadrant[0] ? offset : ~offset;
            address_negative <= quadrant[0] ^ quadrant[1];
        end else if (sin_step) begin
            address          <= quadrant[0] ? ~offset : offset;
            address_negative <= quadrant[1];
        end
    end

    // table
    logic [PHASOR_WIDTH-2:0] entry;

    if (PHASOR_WIDTH == 10) begin : g_width10
        assign entry = bpa_sine_pkg::SINE_TABLE_10[address];
    end else if (PHASOR_WIDTH == 11) begin : g_width11
        assign entry = bpa_sine_pkg::SINE_TABLE_11[address];
    end else if (PHASOR_WIDTH == 12) begin : g_width12
        assign entry = bpa_sine_pkg::SINE_TABLE_12[address];
    end else if (PHASOR_WIDTH == 13) begin : g_width13
        assign entry = bpa_sine_pkg::SINE_TABLE_13[address];
    end else begin : g_width14
        assign entry = bpa_sine_pkg::SINE_TABLE_14[address];
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            magnitude          <= '0;
            magnitude_negative <= 1'b0;
        end else begin
            magnitude          <= entry;
            magnitude_negative <= address_negative;
        end
    end

endmodule
