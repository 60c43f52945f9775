module bpa_lane_stepper #(
    parameter int PHASOR_WIDTH = 12
) (
    input  logic                    clock,
    input  logic                    reset_n,
    input  logic                    scan_en,

    input  logic                    geo_valid,
    input  logic [2:0]              geo_addr,
    input  logic [31:0]             geo_data,
    input  logic                    start,

    output logic                    pixel_valid,
    output logic [11:0]             pixel_bin,
    output logic [7:0]              pixel_fraction,
    output logic [PHASOR_WIDTH-1:0] pixel_phase,
    input  logic                    pixel_taken
);

    localparam int COEFFICIENTS = 6;

    // shadow coefficients
    // the gates also open in reset, so that a simulator which applies an asynchronous reset only on its
    // edge still clears the gated registers from any start state
    for (genvar i = 0; i < COEFFICIENTS; i++) begin : g_shadow
        logic        write;
        logic        gated_clock;
        logic [31:0] value;

        assign write = geo_valid && (geo_addr == 3'(i));

        bpa_clock_gate u_gate (
            .clock       (clock),
            .enable      (write || !reset_n),
            .test_enable (scan_en),
            .gated_clock (gated_clock)
        );

        always_ff @(posedge gated_clock or negedge reset_n) begin
            if (!reset_n) begin
                value <= '0;
            end else begin
                value <= geo_data;
            end
        end
    end

    // working second differences
    logic        working_clock;
    logic [31:0] range_step2;
    logic [31:0] phase_step2;

    bpa_clock_gate u_working_gate (
        .clock       (clock),
        .enable      (start || !reset_n),
        .test_enable (scan_en),
        .gated_clock (working_clock)
    );

    always_ff @(posedge working_clock or negedge reset_n) begin
        if (!reset_n) begin
            range_step2 <= '0;
            phase_step2 <= '0;
        end else begin
            range_step2 <= g_shadow[2].value;
            phase_step2 <= g_shadow[5].value;
        end
    end

    // recurrences
    logic [39:0] range;
    logic [39:0] range_step;
    logic [31:0] phase;
    logic [31:0] phase_step;
    logic [8:0]  remaining;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            range      <= '0;
            range_step <= '0;
            phase      <= '0;
            phase_step <= '0;
            remaining  <= '0;
        end else if (start) begin
            range      <= {g_shadow[0].value, 8'd0};
            range_step <= {g_shadow[1].value, 8'd0};
            phase      <= g_shadow[3].value;
            phase_step <= g_shadow[4].value;
            remaining  <= 9'd256;
        end else if (pixel_valid && pixel_taken) begin
            range      <= range + range_step;
            range_step <= range_step + {{8{range_step2[31]}}, range_step2};
            phase      <= phase + phase_step;
            phase_step <= phase_step + phase_step2;
            remaining  <= remaining - 9'd1;
        end
    end

    assign pixel_valid    = remaining != 9'd0;
    assign pixel_bin      = range[39:28];
    assign pixel_fraction = range[27:20];
    assign pixel_phase    = phase[31:32-PHASOR_WIDTH];

endmodule
