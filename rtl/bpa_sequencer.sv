module bpa_sequencer (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,

    input  logic        run,
    input  logic [15:0] tile_pulses,

    input  logic        line_done,
    input  logic        line_void,
    input  logic        line_half,
    output logic        release_valid,
    output logic        release_half,
    output logic [1:0]  lines_ready,

    input  logic        geometry_ready,

    output logic        ctl_start,
    output logic        ctl_first,
    output logic        ctl_void,
    input  logic [3:0]  lane_busy,
    input  logic [3:0]  lane_done,
    output logic        read_half,

    output logic        drain_start,
    input  logic        drain_done,

    output logic        tile_active,
    output logic        pulse_active,
    output logic        draining,
    output logic        tile_done,
    output logic        pulse_end,
    output logic [15:0] pulse_count,
    output logic [15:0] last_pulse_cycles,
    output logic [15:0] pulse_cycles
);

    typedef enum logic [1:0] {
        IDLE,
        PULSE,
        DRAIN
    } state_t;

    state_t      state_q;
    logic [1:0]  loaded_q;
    logic [1:0]  void_q;
    logic        head_q;
    logic        start;
    logic        start_q;
    logic        first_q;
    logic        start_void_q;
    logic        read_half_q;
    logic        tile_active_q;
    logic [15:0] tile_limit_q;
    logic [15:0] pulse_count_q;
    logic [15:0] pulse_count_next;
    logic [3:0]  done_seen_q;
    logic        all_done;
    logic [15:0] cycles_q;
    logic [15:0] last_cycles_q;
    logic        pulse_end_q;
    logic        release_q;
    logic        drain_start_q;
    logic        tile_done_q;

    assign start = state_q == IDLE && run && loaded_q[head_q] && geometry_ready;
    assign all_done = &(done_seen_q | lane_done);
    assign pulse_count_next = pulse_count_q + 16'd1;

    // loaded lines, one a half, taken in the order they were written
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            loaded_q <= 2'b00;
            void_q <= 2'b00;
            head_q <= 1'b0;
        end else begin
            if (line_done) begin
                loaded_q[line_half] <= 1'b1;
                void_q[line_half] <= line_void;
            end
            if (start) begin
                loaded_q[head_q] <= 1'b0;
                head_q <= !head_q;
            end
        end
    end

    // pulse and tile control
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state_q <= IDLE;
            start_q <= 1'b0;
            first_q <= 1'b0;
            start_void_q <= 1'b0;
            read_half_q <= 1'b0;
            tile_active_q <= 1'b0;
            pulse_count_q <= 16'd0;
            done_seen_q <= 4'b0;
            pulse_end_q <= 1'b0;
            release_q <= 1'b0;
            drain_start_q <= 1'b0;
            tile_done_q <= 1'b0;
        end else begin
            start_q <= start;
            pulse_end_q <= 1'b0;
            release_q <= 1'b0;
            drain_start_q <= 1'b0;
            tile_done_q <= 1'b0;
            case (state_q)
                IDLE: begin
                    if (start) begin
                        state_q <= PULSE;
                        first_q <= !tile_active_q;
                        start_void_q <= void_q[head_q];
                        read_half_q <= head_q;
                        done_seen_q <= 4'b0;
                        tile_active_q <= 1'b1;
                    end
                end
                PULSE: begin
                    done_seen_q <= done_seen_q | lane_done;
                    if (all_done) begin
                        pulse_end_q <= 1'b1;
                        release_q <= 1'b1;
                        pulse_count_q <= pulse_count_next;
                        if (pulse_count_next >= tile_limit_q) begin
                            state_q <= DRAIN;
                            drain_start_q <= 1'b1;
                        end else begin
                            state_q <= IDLE;
                        end
                    end
                end
                default: begin
                    if (drain_done) begin
                        state_q <= IDLE;
                        tile_done_q <= 1'b1;
                        tile_active_q <= 1'b0;
                        pulse_count_q <= 16'd0;
                    end
                end
            endcase
        end
    end

    // tile length, captured at the tile's first pulse
    logic tile_limit_clock;

    bpa_clock_gate u_tile_limit_gate (
        .clock       (clock),
        .enable      ((start && !tile_active_q) || !reset_n),
        .test_enable (scan_en),
        .gated_clock (tile_limit_clock)
    );

    always_ff @(posedge tile_limit_clock or negedge reset_n) begin
        if (!reset_n) begin
            tile_limit_q <= 16'd1;
        end else begin
            tile_limit_q <= tile_pulses == 16'd0 ? 16'd1 : tile_pulses;
        end
    end

    // pulse length, from the cycle of ctl_start to the last accumulator write
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            cycles_q <= 16'd0;
            last_cycles_q <= 16'd0;
        end else begin
            if (start_q) begin
                cycles_q <= 16'd1;
            end else if (state_q == PULSE) begin
                cycles_q <= cycles_q + 16'd1;
            end
            if (state_q == PULSE && all_done) begin
                last_cycles_q <= cycles_q;
            end
        end
    end

    assign lines_ready = {1'b0, loaded_q[0]} + {1'b0, loaded_q[1]};
    assign release_valid = release_q;
    assign release_half = read_half_q;
    assign ctl_start = start_q;
    assign ctl_first = first_q;
    assign ctl_void = start_void_q;
    assign read_half = read_half_q;
    assign drain_start = drain_start_q;
    assign tile_active = tile_active_q;
    assign pulse_active = state_q == PULSE;
    assign draining = state_q == DRAIN;
    assign tile_done = tile_done_q;
    assign pulse_end = pulse_end_q;
    assign pulse_count = pulse_count_q;
    assign last_pulse_cycles = last_cycles_q;
    assign pulse_cycles = cycles_q;

    assert property (@(posedge clock) disable iff (!reset_n)
        state_q != PULSE |-> lane_busy == 4'b0 && lane_done == 4'b0);
    assert property (@(posedge clock) disable iff (!reset_n)
        line_done |-> !loaded_q[line_half]);

endmodule
