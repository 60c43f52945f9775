module bpa_geometry (
    input  logic             clock,
    input  logic             reset_n,
    input  logic             scan_en,

    input  logic [6:0]       word_write,
    input  logic [31:0]      write_data,
    input  logic             push,
    output logic             push_allowed,
    output logic [6:0][31:0] staged,
    output logic [1:0]       queue_count,

    output logic             ready,
    input  logic             taken,

    output logic [3:0]       geo_valid,
    output logic [2:0]       geo_addr,
    output logic [31:0]      geo_data
);

    localparam int R0 = 0;
    localparam int D1 = 1;
    localparam int D2 = 2;
    localparam int E1 = 3;
    localparam int E2 = 4;
    localparam int F1 = 5;
    localparam int RATIO = 6;

    typedef enum logic [1:0] {
        IDLE,
        INIT,
        RUN,
        DONE
    } state_t;

    logic [6:0]       staging_clock;
    logic [6:0][31:0] staged_q;
    logic [5:0]       written_q;
    logic [1:0]       entry_clock;
    logic [1:0]       entry_load;
    logic [1:0][6:0][31:0] entry_q;
    logic             write_pointer_q;
    logic             read_pointer_q;
    logic [1:0]       count_q;
    logic [6:0][31:0] head;

    state_t           state_q;
    logic [1:0]       lane_q;
    logic [2:0]       slot_q;
    logic [31:0]      range_q;
    logic [31:0]      range_step_q;
    logic [31:0]      slope_q;
    logic             ready_q;

    logic [31:0]      ratio_q;
    logic [31:0]      second_q;
    logic [31:0]      range_curve_q;
    logic [31:0]      slope_step_q;
    logic [31:0]      operand_q;
    logic [3:0][40:0] partial_q;
    logic [1:0][48:0] pair_q;
    logic [39:0]      product_sum;
    logic [11:0]      product_fraction_unused;
    logic [39:0]      product_q;

    logic [3:0]       geo_valid_q;
    logic [2:0]       geo_addr_q;
    logic [31:0]      geo_data_q;

    // staged words, one gate a word
    // every gate also opens in reset, so that a simulator which applies an asynchronous reset only on
    // its edge still clears the gated registers from any start state
    for (genvar w = 0; w < 7; w++) begin : g_staging
        bpa_clock_gate u_gate (
            .clock       (clock),
            .enable      (word_write[w] || !reset_n),
            .test_enable (scan_en),
            .gated_clock (staging_clock[w])
        );

        logic [31:0] word_q;

        always_ff @(posedge staging_clock[w] or negedge reset_n) begin
            if (!reset_n) begin
                word_q <= 32'd0;
            end else begin
                word_q <= write_data;
            end
        end

        assign staged_q[w] = word_q;
    end

    assign staged = staged_q;

    // written flags and queue pointers
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            written_q <= 6'b0;
            write_pointer_q <= 1'b0;
            read_pointer_q <= 1'b0;
            count_q <= 2'd0;
        end else begin
            if (push) begin
                written_q <= 6'b0;
                write_pointer_q <= !write_pointer_q;
            end else begin
                written_q <= written_q | word_write[5:0];
            end
            if (state_q == INIT) begin
                read_pointer_q <= !read_pointer_q;
            end
            count_q <= count_q + {1'b0, push} - {1'b0, state_q == INIT};
        end
    end

    assign push_allowed = &written_q && count_q != 2'd2;
    assign queue_count = count_q;

    // queue entries, one gate an entry
    for (genvar e = 0; e < 2; e++) begin : g_entry
        assign entry_load[e] = push && write_pointer_q == 1'(e);

        bpa_clock_gate u_gate (
            .clock       (clock),
            .enable      (entry_load[e] || !reset_n),
            .test_enable (scan_en),
            .gated_clock (entry_clock[e])
        );

        logic [6:0][31:0] record_q;

        always_ff @(posedge entry_clock[e] or negedge reset_n) begin
            if (!reset_n) begin
                record_q <= '0;
            end else begin
                record_q <= staged_q;
            end
        end

        assign entry_q[e] = record_q;
    end

    assign head = entry_q[read_pointer_q];

    // coefficient sequence, seven slots a lane while the product settles
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state_q <= IDLE;
            lane_q <= 2'd0;
            slot_q <= 3'd0;
            ready_q <= 1'b0;
            geo_valid_q <= 4'b0;
        end else begin
            geo_valid_q <= 4'b0;
            if (taken) begin
                ready_q <= 1'b0;
            end
            case (state_q)
                IDLE: begin
                    if (count_q != 2'd0 && !ready_q) begin
                        state_q <= INIT;
                    end
                end
                INIT: begin
                    lane_q <= 2'd0;
                    slot_q <= 3'd0;
                    state_q <= RUN;
                end
                RUN: begin
                    slot_q <= slot_q + 3'd1;
                    if (slot_q != 3'd3) begin
                        geo_valid_q[lane_q] <= 1'b1;
                    end
                    if (slot_q[2:1] == 2'b11) begin
                        slot_q <= 3'd0;
                        lane_q <= lane_q + 2'd1;
                        if (lane_q == 2'd3) begin
                            state_q <= DONE;
                        end
                    end
                end
                default: begin
                    // one spare cycle after the last geo write before the lanes may copy
                    ready_q <= 1'b1;
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // coefficient registers, gated by the sequence step that loads them
    // every gate also opens in reset, as the staging gates do
    logic record_enable;
    logic lane_step_enable;
    logic operand_enable;
    logic output_enable;
    logic record_clock;
    logic lane_step_clock;
    logic operand_clock;
    logic output_clock;
    logic product_clock;

    assign record_enable = state_q == INIT;
    assign lane_step_enable = state_q == INIT || (state_q == RUN && slot_q[2:1] == 2'b11);
    assign operand_enable = state_q == RUN && slot_q <= 3'd2;
    assign output_enable = state_q == RUN && slot_q != 3'd3;

    bpa_clock_gate u_record_gate (
        .clock       (clock),
        .enable      (record_enable || !reset_n),
        .test_enable (scan_en),
        .gated_clock (record_clock)
    );

    bpa_clock_gate u_lane_step_gate (
        .clock       (clock),
        .enable      (lane_step_enable || !reset_n),
        .test_enable (scan_en),
        .gated_clock (lane_step_clock)
    );

    bpa_clock_gate u_operand_gate (
        .clock       (clock),
        .enable      (operand_enable || !reset_n),
        .test_enable (scan_en),
        .gated_clock (operand_clock)
    );

    bpa_clock_gate u_output_gate (
        .clock       (clock),
        .enable      (output_enable || !reset_n),
        .test_enable (scan_en),
        .gated_clock (output_clock)
    );

    // the products are read only in the slots of a run, so the pipeline stops outside it
    bpa_clock_gate u_product_gate (
        .clock       (clock),
        .enable      (state_q == RUN || !reset_n),
        .test_enable (scan_en),
        .gated_clock (product_clock)
    );

    always_ff @(posedge record_clock or negedge reset_n) begin
        if (!reset_n) begin
            ratio_q <= 32'd0;
            second_q <= 32'd0;
            range_curve_q <= 32'd0;
            slope_step_q <= 32'd0;
        end else begin
            ratio_q <= head[RATIO];
            second_q <= head[D2];
            range_curve_q <= head[E2];
            slope_step_q <= head[F1];
        end
    end

    always_ff @(posedge lane_step_clock or negedge reset_n) begin
        if (!reset_n) begin
            range_q <= 32'd0;
            range_step_q <= 32'd0;
            slope_q <= 32'd0;
        end else if (state_q == INIT) begin
            range_q <= head[R0];
            range_step_q <= head[E1];
            slope_q <= head[D1];
        end else begin
            range_q <= range_q + range_step_q;
            range_step_q <= range_step_q + range_curve_q;
            slope_q <= slope_q + slope_step_q;
        end
    end

    always_ff @(posedge operand_clock or negedge reset_n) begin
        if (!reset_n) begin
            operand_q <= 32'd0;
        end else begin
            case (slot_q)
                3'd0: operand_q <= range_q;
                3'd1: operand_q <= slope_q;
                default: operand_q <= second_q;
            endcase
        end
    end

    always_ff @(posedge output_clock or negedge reset_n) begin
        if (!reset_n) begin
            geo_addr_q <= 3'd0;
            geo_data_q <= 32'd0;
        end else begin
            case (slot_q)
                3'd0: begin
                    geo_addr_q <= 3'd0;
                    geo_data_q <= range_q;
                end
                3'd1: begin
                    geo_addr_q <= 3'd1;
                    geo_data_q <= slope_q;
                end
                3'd2: begin
                    geo_addr_q <= 3'd2;
                    geo_data_q <= second_q;
                end
                3'd4: begin
                    geo_addr_q <= 3'd3;
                    geo_data_q <= product_q[31:0];
                end
                3'd5: begin
                    geo_addr_q <= 3'd4;
                    geo_data_q <= product_q[31:0];
                end
                default: begin
                    geo_addr_q <= 3'd5;
                    geo_data_q <= product_q[39:8];
                end
            endcase
        end
    end

    // phase products: signed coefficient times unsigned ratio, in bytes of the ratio, bits 51:12 kept
    always_ff @(posedge product_clock or negedge reset_n) begin
        if (!reset_n) begin
            partial_q <= '0;
            pair_q <= '0;
            product_q <= 40'd0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                partial_q[k] <= 41'($signed(operand_q) * $signed({1'b0, ratio_q[8*k +: 8]}));
            end
            for (int h = 0; h < 2; h++) begin
                pair_q[h] <= 49'($signed(partial_q[2*h])) + (49'($signed(partial_q[2*h+1])) << 8);
            end
            product_q <= product_sum;
        end
    end

    assign {product_sum, product_fraction_unused} = 52'($signed(pair_q[0])) + (52'($signed(pair_q[1])) << 16);

    assign ready = ready_q;
    assign geo_valid = geo_valid_q;
    assign geo_addr = geo_addr_q;
    assign geo_data = geo_data_q;

    assert property (@(posedge clock) disable iff (!reset_n)
        push |-> push_allowed);
    assert property (@(posedge clock) disable iff (!reset_n)
        taken |-> ready_q && state_q == IDLE);
    // a coefficient is sent only from a product that the run itself formed
    assert property (@(posedge clock) disable iff (!reset_n)
        state_q == RUN && slot_q >= 3'd4 |-> $past(state_q == RUN, 3));

endmodule
