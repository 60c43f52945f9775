module bpa_lane_fetch #(
    parameter int PHASOR_WIDTH = 12
) (
    input  logic                    clock,
    input  logic                    reset_n,
    input  logic                    scan_en,

    input  logic                    start,
    input  logic                    void_pulse,

    input  logic                    pixel_valid,
    input  logic [11:0]             pixel_bin,
    input  logic [7:0]              pixel_fraction,
    input  logic [PHASOR_WIDTH-1:0] pixel_phase,
    output logic                    pixel_taken,

    output logic                    gq_valid,
    output logic [9:0]              gq_bin,
    output logic                    gq_lo,
    output logic                    gq_hi,
    input  logic                    gq_grant,

    input  logic                    gd_valid,
    input  logic [31:0]             gd_lo,
    input  logic [31:0]             gd_hi,

    output logic                    pop,
    output logic                    pop_low_wanted,
    output logic                    pop_high_wanted,
    output logic [31:0]             pop_low,
    output logic [31:0]             pop_high,
    output logic [7:0]              pop_fraction,
    output logic [PHASOR_WIDTH-1:0] pop_phase,
    output logic                    pop_in_range
);

    localparam int DEPTH = 4;

    // pulse flags
    logic void_active;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            void_active <= 1'b0;
        end else if (start) begin
            void_active <= void_pulse;
        end
    end

    // window decision
    logic        window_valid;
    logic [11:0] window_bin;
    logic        in_range;
    logic [11:0] bin_delta;
    logic        want_low;
    logic        want_high;
    logic        needs_request;

    assign in_range  = !void_active && (pixel_bin[11:10] == 2'd0) && (pixel_bin[9:0] != 10'h3ff);
    assign bin_delta = pixel_bin - window_bin;

    always_comb begin
        want_low  = 1'b1;
        want_high = 1'b1;
        if (!in_range) begin
            want_low  = 1'b0;
            want_high = 1'b0;
        end else if (window_valid && bin_delta == 12'd0) begin
            want_low  = 1'b0;
            want_high = 1'b0;
        end else if (window_valid && bin_delta == 12'd1) begin
            want_low  = 1'b0;
        end else if (window_valid && bin_delta == 12'hfff) begin
            want_high = 1'b0;
        end
    end

    assign needs_request = want_low || want_high;

    // admission
    logic [2:0]  count;
    logic        full;
    logic        request_free;
    logic        push;

    assign full         = count == 3'(DEPTH);
    assign request_free = !gq_valid || gq_grant;
    assign push         = pixel_valid && !full && (!needs_request || request_free);
    assign pixel_taken  = push;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            window_valid <= 1'b0;
            window_bin   <= '0;
        end else if (start) begin
            window_valid <= 1'b0;
        end else if (push) begin
            window_valid <= in_range;
            window_bin   <= pixel_bin;
        end
    end

    // request flops
    logic [1:0] write_pointer;
    logic [1:0] request_tag;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            gq_valid    <= 1'b0;
            gq_bin      <= '0;
            gq_lo       <= 1'b0;
            gq_hi       <= 1'b0;
            request_tag <= '0;
        end else if (push && needs_request) begin
            gq_valid    <= 1'b1;
            gq_bin      <= pixel_bin[9:0];
            gq_lo       <= want_low;
            gq_hi       <= want_high;
            request_tag <= write_pointer;
        end else if (gq_grant) begin
            gq_valid    <= 1'b0;
        end
    end

    // grant to return alignment
    logic       granted;
    logic [1:0] granted_tag;
    logic       returning;
    logic [1:0] returning_tag;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            granted       <= 1'b0;
            granted_tag   <= '0;
            returning     <= 1'b0;
            returning_tag <= '0;
        end else begin
            granted       <= gq_grant;
            granted_tag   <= request_tag;
            returning     <= granted;
            returning_tag <= granted_tag;
        end
    end

    // return buffer
    logic                    entry_low [DEPTH];
    logic                    entry_high [DEPTH];
    logic                    entry_ready [DEPTH];
    logic                    entry_in_range [DEPTH];
    logic [7:0]              entry_fraction [DEPTH];
    logic [PHASOR_WIDTH-1:0] entry_phase [DEPTH];
    logic [31:0]             entry_low_data [DEPTH];
    logic [31:0]             entry_high_data [DEPTH];
    logic [1:0]              read_pointer;
    logic                    popped;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int i = 0; i < DEPTH; i++) begin
                entry_ready[i] <= 1'b0;
            end
        end else begin
            if (push) begin
                entry_ready[write_pointer] <= !needs_request;
            end
            if (gd_valid) begin
                entry_ready[returning_tag] <= 1'b1;
            end
        end
    end

    // entry gates
    // the context gate opens on the free entry that the next pixel takes, so its enable needs no part of the
    // admission decision and a free entry is rewritten until it is taken; the data gate opens on the returning
    // tag, which rises with gd_valid. Both also open in reset, so that a simulator which applies an
    // asynchronous reset only on its edge still clears the gated registers from any start state
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic context_enable;
        logic context_clock;
        logic data_enable;
        logic data_clock;

        assign context_enable = pixel_valid && write_pointer == 2'(e) && !full;
        assign data_enable = returning && returning_tag == 2'(e);

        bpa_clock_gate u_context_gate (
            .clock       (clock),
            .enable      (context_enable || !reset_n),
            .test_enable (scan_en),
            .gated_clock (context_clock)
        );

        bpa_clock_gate u_data_gate (
            .clock       (clock),
            .enable      (data_enable || !reset_n),
            .test_enable (scan_en),
            .gated_clock (data_clock)
        );

        always_ff @(posedge context_clock or negedge reset_n) begin
            if (!reset_n) begin
                entry_low[e]      <= 1'b0;
                entry_high[e]     <= 1'b0;
                entry_in_range[e] <= 1'b0;
                entry_fraction[e] <= '0;
                entry_phase[e]    <= '0;
            end else begin
                entry_low[e]      <= want_low;
                entry_high[e]     <= want_high;
                entry_in_range[e] <= in_range;
                entry_fraction[e] <= pixel_fraction;
                entry_phase[e]    <= pixel_phase;
            end
        end

        always_ff @(posedge data_clock or negedge reset_n) begin
            if (!reset_n) begin
                entry_low_data[e]  <= '0;
                entry_high_data[e] <= '0;
            end else begin
                entry_low_data[e]  <= gd_lo;
                entry_high_data[e] <= gd_hi;
            end
        end

        // a push takes only the entry whose context gate is open
        context_gate_open: assert property (
            @(posedge clock) disable iff (!reset_n) push && write_pointer == 2'(e) |-> context_enable
        );

        // an occupied entry's context is never rewritten
        context_entry_held: assert property (
            @(posedge clock) disable iff (!reset_n)
            context_enable |-> !full && 3'(2'(2'(e) - read_pointer)) >= count
        );
    end

    // one pixel a slot leaves in order
    assign pop = (count != 3'd0) && entry_ready[read_pointer] && !popped;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
            popped        <= 1'b0;
        end else begin
            popped <= pop;
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            if (push && !pop) begin
                count <= count + 3'd1;
            end else if (pop && !push) begin
                count <= count - 3'd1;
            end
        end
    end

    assign pop_low_wanted  = entry_low[read_pointer];
    assign pop_high_wanted = entry_high[read_pointer];
    assign pop_low         = entry_low_data[read_pointer];
    assign pop_high        = entry_high_data[read_pointer];
    assign pop_fraction    = entry_fraction[read_pointer];
    assign pop_phase       = entry_phase[read_pointer];
    assign pop_in_range    = entry_in_range[read_pointer];

    // checks
    return_buffer_overflow: assert property (
        @(posedge clock) disable iff (!reset_n) push |-> !full
    );

    return_without_request: assert property (
        @(posedge clock) disable iff (!reset_n) gd_valid |-> returning
    );

    return_missing: assert property (
        @(posedge clock) disable iff (!reset_n) returning |-> gd_valid
    );

    grant_without_request: assert property (
        @(posedge clock) disable iff (!reset_n) gq_grant |-> gq_valid
    );

    request_held: assert property (
        @(posedge clock) disable iff (!reset_n)
        gq_valid && !gq_grant |=> gq_valid && $stable(gq_bin) && $stable(gq_lo) && $stable(gq_hi)
    );

endmodule
