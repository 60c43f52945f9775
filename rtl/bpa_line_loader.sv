module bpa_line_loader (
    input  logic             clock,
    input  logic             reset_n,

    input  logic             rl_valid,
    output logic             rl_ready,
    input  logic [63:0]      rl_data,
    input  logic             rl_last,

    input  logic             release_valid,
    input  logic             release_half,
    output logic             line_done,
    output logic             line_void,
    output logic             line_half,
    output logic             line_error,
    output logic             resync,

    output logic [3:0]       bank_csb,
    output logic [3:0][8:0]  bank_addr,
    output logic [3:0][31:0] bank_din,
    output logic             extra_edge
);

    typedef enum logic [1:0] {
        RESYNC,
        WRITE,
        DISCARD,
        WAIT
    } state_t;

    state_t      state_q;
    state_t      state_next;
    logic        ready_q;
    logic [8:0]  beat_q;
    logic        half_q;
    logic        half_next;
    logic [1:0]  full_q;
    logic [1:0]  full_next;
    logic        transfer;
    logic        write_beat;
    logic        line_end;
    logic        line_bad;
    logic        last_beat_q;
    logic        done_q;
    logic        void_q;
    logic        done_half_q;
    logic        error_q;
    logic [3:0]       bank_csb_q;
    logic [3:0][8:0]  bank_addr_q;
    logic [3:0][31:0] bank_din_q;
    logic        discard_end;
    logic        extra_edge_q;

    assign transfer = rl_valid && ready_q;
    assign write_beat = transfer && state_q == WRITE;
    assign line_end = write_beat && (rl_last || last_beat_q);
    assign line_bad = !(rl_last && last_beat_q);
    assign discard_end = transfer && rl_last && (state_q == RESYNC || state_q == DISCARD);

    // half occupancy, a finished pulse frees its half
    always_comb begin
        full_next = full_q;
        if (release_valid) begin
            full_next[release_half] = 1'b0;
        end
        if (line_end) begin
            full_next[half_q] = 1'b1;
        end
    end

    assign half_next = line_end ? !half_q : half_q;

    always_comb begin
        state_next = state_q;
        case (state_q)
            RESYNC, DISCARD: begin
                if (transfer && rl_last) begin
                    state_next = full_next[half_next] ? WAIT : WRITE;
                end
            end
            WRITE: begin
                if (line_end) begin
                    if (!rl_last) begin
                        state_next = DISCARD;
                    end else begin
                        state_next = full_next[half_next] ? WAIT : WRITE;
                    end
                end
            end
            default: begin
                state_next = full_next[half_next] ? WAIT : WRITE;
            end
        endcase
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state_q <= RESYNC;
            ready_q <= 1'b0;
            beat_q <= 9'd0;
            last_beat_q <= 1'b0;
            half_q <= 1'b0;
            full_q <= 2'b00;
            done_q <= 1'b0;
            void_q <= 1'b0;
            done_half_q <= 1'b0;
            error_q <= 1'b0;
        end else begin
            state_q <= state_next;
            ready_q <= state_next != WAIT;
            half_q <= half_next;
            full_q <= full_next;
            if (line_end) begin
                beat_q <= 9'd0;
                last_beat_q <= 1'b0;
            end else if (write_beat) begin
                beat_q <= beat_q + 9'd1;
                last_beat_q <= beat_q == 9'd510;
            end
            done_q <= line_end;
            void_q <= line_end && line_bad;
            done_half_q <= half_q;
            error_q <= line_end && line_bad;
        end
    end

    assign rl_ready = ready_q;
    assign line_done = done_q;
    assign line_void = void_q;
    assign line_half = done_half_q;
    assign line_error = error_q;
    assign resync = state_q == RESYNC;

    // bank write port, even beats to banks 0 and 1, odd beats to banks 2 and 3
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            bank_csb_q <= 4'hf;
            bank_addr_q <= '0;
            extra_edge_q <= 1'b0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                bank_csb_q[b] <= !(write_beat && beat_q[0] == b[1]);
                bank_addr_q[b] <= {half_q, beat_q[8:1]};
            end
            extra_edge_q <= done_q || discard_end;
        end
    end

    always_ff @(posedge clock) begin
        for (int b = 0; b < 4; b++) begin
            bank_din_q[b] <= b[0] ? rl_data[63:32] : rl_data[31:0];
        end
    end

    assign bank_csb = bank_csb_q;
    assign bank_addr = bank_addr_q;
    assign bank_din = bank_din_q;

    // every bank's port 0 takes one more edge once each bank has taken the last write of a line, so that
    // no bank holds a write into the half that the next pulse reads
    assign extra_edge = extra_edge_q;

    // the discard's last beat is decoded again here, so that the check does not follow a fault of the
    // decode above
    extra_edge_timing: assert property (@(posedge clock) disable iff (!reset_n)
        extra_edge_q == ($past(line_end, 2) || $past(transfer && rl_last && state_q inside {RESYNC, DISCARD})));

    assert property (@(posedge clock) disable iff (!reset_n)
        ready_q && state_q == WRITE |-> !full_q[half_q]);
    assert property (@(posedge clock) disable iff (!reset_n)
        ready_q |-> state_q != WAIT);
    assert property (@(posedge clock) disable iff (!reset_n)
        release_valid |-> full_q[release_half]);

endmodule
