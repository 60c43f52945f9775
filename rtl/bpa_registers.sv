module bpa_registers (
    input  logic             clock,
    input  logic             reset_n,
    input  logic             scan_en,

    input  logic             request,
    input  logic [9:0]       request_index,
    input  logic             request_write,
    input  logic [31:0]      request_wdata,
    output logic             acknowledge,
    output logic [31:0]      response_rdata,
    output logic             response_error,

    output logic             run,
    output logic [15:0]      tile_pulses,
    output logic [6:0]       geo_word_write,
    output logic [31:0]      geo_write_data,
    output logic             geo_push,
    input  logic             push_allowed,
    input  logic [6:0][31:0] geo_staged,
    input  logic [1:0]       queue_count,
    input  logic             geometry_ready,

    input  logic             tile_active,
    input  logic             pulse_active,
    input  logic             draining,
    input  logic             resync,
    input  logic [1:0]       lines_ready,
    input  logic [15:0]      pulse_count,
    input  logic [15:0]      last_pulse_cycles,
    input  logic [15:0]      pulse_cycles,
    input  logic             pulse_start,
    input  logic             pulse_end,
    input  logic             tile_done,
    input  logic             line_error,

    output logic             irq
);

    localparam logic [23:0] IDENTITY = 24'h4250_01;

    localparam logic [9:0] ID = 10'd0;
    localparam logic [9:0] CTRL = 10'd1;
    localparam logic [9:0] STATUS = 10'd2;
    localparam logic [9:0] IRQ_STATUS = 10'd3;
    localparam logic [9:0] IRQ_ENABLE = 10'd4;
    localparam logic [9:0] TILE_PULSES = 10'd5;
    localparam logic [9:0] WAVE_RATIO = 10'd6;
    localparam logic [9:0] PUSH = 10'd7;
    localparam logic [9:0] GEO_R0 = 10'd8;
    localparam logic [9:0] GEO_D1 = 10'd9;
    localparam logic [9:0] GEO_D2 = 10'd10;
    localparam logic [9:0] GEO_E1 = 10'd11;
    localparam logic [9:0] GEO_E2 = 10'd12;
    localparam logic [9:0] GEO_F1 = 10'd13;
    localparam logic [9:0] PULSE_COUNT = 10'd14;
    localparam logic [9:0] TILE_COUNT = 10'd15;
    localparam logic [9:0] LINE_DROPS = 10'd16;
    localparam logic [9:0] LAST_PULSE_CYCLES = 10'd17;
    localparam logic [9:0] MAX_PULSE_CYCLES = 10'd18;
    localparam logic [9:0] PULSE_LIMIT = 10'd19;

    localparam logic [15:0] PULSE_LIMIT_RESET = 16'd700;

    typedef enum logic [1:0] {
        IDLE,
        EXECUTE,
        HOLD
    } state_t;

    logic        request_sync;
    logic        seen_low_q;
    state_t      state_q;
    logic [9:0]  index_q;
    logic        write_q;
    logic [31:0] wdata_q;
    logic        acknowledge_q;
    logic [31:0] rdata_q;
    logic        error_q;

    logic        write_access;
    logic        known;
    logic [31:0] read_value;
    logic        push_write;
    logic        push_refused;
    logic [3:0]  irq_clear;
    logic [3:0]  irq_events;
    logic        overrun;
    logic [7:0]  revision;
    logic        ctrl_write;
    logic        halt_next;
    logic        halted;
    logic        run_next;

    logic        run_q;
    logic        halt_q;
    logic [3:0]  irq_status_q;
    logic [3:0]  irq_enable_q;
    logic [15:0] pulse_limit_q;
    logic        overrun_seen_q;
    logic [15:0] tile_pulses_q;
    logic [15:0] tile_count_q;
    logic [15:0] line_drops_q;
    logic [15:0] max_cycles_q;
    logic [6:0]  word_write_q;
    logic [31:0] geo_data_q;
    logic        push_q;
    logic        irq_q;

    // the request synchronizer runs through a core reset, so a request still high is not seen low
    bpa_sync u_request_sync (
        .clock    (clock),
        .reset_n  (1'b1),
        .async_in (request),
        .sync_out (request_sync)
    );

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            seen_low_q <= 1'b0;
        end else if (!request_sync) begin
            seen_low_q <= 1'b1;
        end
    end

    // revision field of ID
    bpa_revision u_revision (
        .revision (revision)
    );

    // decode
    assign write_access = state_q == EXECUTE && write_q;
    assign known = index_q <= PULSE_LIMIT;
    assign push_write = write_access && index_q == PUSH;
    assign push_refused = push_write && !push_allowed;

    always_comb begin
        read_value = 32'd0;
        case (index_q)
            ID: read_value = {IDENTITY, revision};
            CTRL: read_value = {30'd0, halt_q, run_q};
            STATUS: read_value = {23'd0, geometry_ready, lines_ready, queue_count,
                                  resync, draining, pulse_active, tile_active};
            IRQ_STATUS: read_value = {28'd0, irq_status_q};
            IRQ_ENABLE: read_value = {28'd0, irq_enable_q};
            TILE_PULSES: read_value = {16'd0, tile_pulses_q};
            WAVE_RATIO: read_value = geo_staged[6];
            PULSE_COUNT: read_value = {16'd0, pulse_count};
            TILE_COUNT: read_value = {16'd0, tile_count_q};
            LINE_DROPS: read_value = {16'd0, line_drops_q};
            LAST_PULSE_CYCLES: read_value = {16'd0, last_pulse_cycles};
            MAX_PULSE_CYCLES: read_value = {16'd0, max_cycles_q};
            PULSE_LIMIT: read_value = {16'd0, pulse_limit_q};
            GEO_R0: read_value = geo_staged[0];
            GEO_D1: read_value = geo_staged[1];
            GEO_D2: read_value = geo_staged[2];
            GEO_E1: read_value = geo_staged[3];
            GEO_E2: read_value = geo_staged[4];
            GEO_F1: read_value = geo_staged[5];
            default: read_value = 32'd0;
        endcase
    end

    // access handshake
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state_q <= IDLE;
            acknowledge_q <= 1'b0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (request_sync && seen_low_q) begin
                        state_q <= EXECUTE;
                    end
                end
                EXECUTE: begin
                    acknowledge_q <= 1'b1;
                    state_q <= HOLD;
                end
                default: begin
                    if (!request_sync) begin
                        acknowledge_q <= 1'b0;
                        state_q <= IDLE;
                    end
                end
            endcase
        end
    end

    // register gates, one a group of fields
    // each also opens in reset, so that a simulator which applies an asynchronous reset only on its edge
    // still clears the gated registers from any start state
    logic request_clock;
    logic execute_clock;
    logic response_clock;
    logic tile_pulses_clock;
    logic pulse_limit_clock;
    logic max_cycles_clock;
    logic tile_count_clock;
    logic line_drops_clock;

    bpa_clock_gate u_request_gate (
        .clock       (clock),
        .enable      ((state_q == IDLE && request_sync && seen_low_q) || !reset_n),
        .test_enable (scan_en),
        .gated_clock (request_clock)
    );

    bpa_clock_gate u_execute_gate (
        .clock       (clock),
        .enable      (state_q == EXECUTE || !reset_n),
        .test_enable (scan_en),
        .gated_clock (execute_clock)
    );

    bpa_clock_gate u_response_gate (
        .clock       (clock),
        .enable      (state_q == EXECUTE),
        .test_enable (scan_en),
        .gated_clock (response_clock)
    );

    bpa_clock_gate u_tile_pulses_gate (
        .clock       (clock),
        .enable      ((write_access && index_q == TILE_PULSES) || !reset_n),
        .test_enable (scan_en),
        .gated_clock (tile_pulses_clock)
    );

    bpa_clock_gate u_pulse_limit_gate (
        .clock       (clock),
        .enable      ((write_access && index_q == PULSE_LIMIT) || !reset_n),
        .test_enable (scan_en),
        .gated_clock (pulse_limit_clock)
    );

    bpa_clock_gate u_max_cycles_gate (
        .clock       (clock),
        .enable      ((write_access && index_q == MAX_PULSE_CYCLES) || pulse_end || !reset_n),
        .test_enable (scan_en),
        .gated_clock (max_cycles_clock)
    );

    bpa_clock_gate u_tile_count_gate (
        .clock       (clock),
        .enable      (tile_done || !reset_n),
        .test_enable (scan_en),
        .gated_clock (tile_count_clock)
    );

    bpa_clock_gate u_line_drops_gate (
        .clock       (clock),
        .enable      (line_error || !reset_n),
        .test_enable (scan_en),
        .gated_clock (line_drops_clock)
    );

    always_ff @(posedge request_clock or negedge reset_n) begin
        if (!reset_n) begin
            index_q <= 10'd0;
            write_q <= 1'b0;
            wdata_q <= 32'd0;
        end else begin
            index_q <= request_index;
            write_q <= request_write;
            wdata_q <= request_wdata;
        end
    end

    // the staged word follows the write data, which changes only as an access enters EXECUTE
    always_ff @(posedge execute_clock or negedge reset_n) begin
        if (!reset_n) begin
            geo_data_q <= 32'd0;
        end else begin
            geo_data_q <= wdata_q;
        end
    end

    always_ff @(posedge tile_pulses_clock or negedge reset_n) begin
        if (!reset_n) begin
            tile_pulses_q <= 16'd1;
        end else begin
            tile_pulses_q <= wdata_q[15:0];
        end
    end

    always_ff @(posedge max_cycles_clock or negedge reset_n) begin
        if (!reset_n) begin
            max_cycles_q <= 16'd0;
        end else if (write_access && index_q == MAX_PULSE_CYCLES) begin
            max_cycles_q <= 16'd0;
        end else if (last_pulse_cycles > max_cycles_q) begin
            max_cycles_q <= last_pulse_cycles;
        end
    end

    always_ff @(posedge tile_count_clock or negedge reset_n) begin
        if (!reset_n) begin
            tile_count_q <= 16'd0;
        end else begin
            tile_count_q <= tile_count_q + 16'd1;
        end
    end

    always_ff @(posedge line_drops_clock or negedge reset_n) begin
        if (!reset_n) begin
            line_drops_q <= 16'd0;
        end else if (line_drops_q != 16'hffff) begin
            line_drops_q <= line_drops_q + 16'd1;
        end
    end

    // the response has no reset, so that an access whose acknowledge is already through the APB side's
    // synchronizer when a core reset falls still completes with its own data
    always_ff @(posedge response_clock) begin
        rdata_q <= write_q ? 32'd0 : read_value;
        error_q <= !known || push_refused;
    end

    assign acknowledge = acknowledge_q;
    assign response_rdata = rdata_q;
    assign response_error = error_q;

    // register writes
    assign irq_clear = write_access && index_q == IRQ_STATUS ? wdata_q[3:0] : 4'b0;
    assign irq_events = {overrun, push_refused, line_error, tile_done};

    // pulse overrun
    // the running count still holds the previous pulse's length in the start cycle, so the comparison
    // waits for the cycle after it, and fires once a pulse so that a clear during the overrun holds
    assign overrun = pulse_active && !pulse_start && !overrun_seen_q && pulse_cycles > pulse_limit_q;

    always_ff @(posedge pulse_limit_clock or negedge reset_n) begin
        if (!reset_n) begin
            pulse_limit_q <= PULSE_LIMIT_RESET;
        end else begin
            pulse_limit_q <= wdata_q[15:0];
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            overrun_seen_q <= 1'b0;
        end else begin
            if (pulse_start) begin
                overrun_seen_q <= 1'b0;
            end else if (overrun) begin
                overrun_seen_q <= 1'b1;
            end
        end
    end

    // the flag sets in the cycle after the first one of a pulse, past its start, whose count is above
    // the limit, and in no other
    assert property (@(posedge clock) disable iff (!reset_n)
        pulse_active && !pulse_start && !overrun_seen_q && pulse_cycles > pulse_limit_q |=> irq_status_q[3]);
    assert property (@(posedge clock) disable iff (!reset_n)
        $rose(irq_status_q[3]) |-> $past(pulse_active && !pulse_start && pulse_cycles > pulse_limit_q));
    assert property (@(posedge clock) disable iff (!reset_n)
        overrun_seen_q && !pulse_start |-> !overrun);

    // halt on error
    // the gate takes the halt bit's next value, so a write that sets it with a flag already set, or in the
    // cycle of an event, leaves RUN clear
    assign ctrl_write = write_access && index_q == CTRL;
    assign halt_next = ctrl_write ? wdata_q[1] : halt_q;
    assign halted = halt_next && (line_error || overrun || irq_status_q[1] || irq_status_q[3]);
    assign run_next = ctrl_write ? wdata_q[0] : run_q;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            halt_q <= 1'b0;
        end else begin
            halt_q <= halt_next;
        end
    end

    // an event with the halt set clears RUN at the edge that sets its flag, and RUN stays clear while
    // the halt and either flag are set
    assert property (@(posedge clock) disable iff (!reset_n)
        halt_next && (line_error || overrun) |=> !run_q && (irq_status_q[1] || irq_status_q[3]));
    assert property (@(posedge clock) disable iff (!reset_n)
        halt_q && (irq_status_q[1] || irq_status_q[3]) |-> !run_q);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            run_q <= 1'b0;
            irq_status_q <= 4'b0;
            irq_enable_q <= 4'b0;
            word_write_q <= 7'b0;
            push_q <= 1'b0;
            irq_q <= 1'b0;
        end else begin
            run_q <= run_next && !halted;
            if (write_access && index_q == IRQ_ENABLE) begin
                irq_enable_q <= wdata_q[3:0];
            end
            irq_status_q <= (irq_status_q & ~irq_clear) | irq_events;

            // staged words and push, taken by the geometry unit one cycle later
            for (int w = 0; w < 6; w++) begin
                word_write_q[w] <= write_access && index_q == GEO_R0 + 10'(w);
            end
            word_write_q[6] <= write_access && index_q == WAVE_RATIO;
            push_q <= push_write && push_allowed;

            irq_q <= |(irq_status_q & irq_enable_q);
        end
    end

    assign run = run_q;
    assign tile_pulses = tile_pulses_q;
    assign geo_word_write = word_write_q;
    assign geo_write_data = geo_data_q;
    assign geo_push = push_q;
    assign irq = irq_q;

endmodule
