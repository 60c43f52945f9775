module bpa_drain (
    input  logic             clock,
    input  logic             reset_n,
    input  logic             scan_en,

    input  logic             start,
    output logic             done,

    output logic [3:0]       dr_read,
    output logic [3:0][7:0]  dr_pixel,
    input  logic [3:0][31:0] acc_dout,

    output logic             img_valid,
    output logic [63:0]      img_data,
    output logic             img_last,
    input  logic             img_ready
);

    // pixels that a credit covers: the output register and six stored, one for each cycle from a
    // read's issue to its credit's return, so that a steady img_ready keeps one pixel a cycle
    localparam int DEPTH = 7;
    localparam int STORED = DEPTH - 1;
    // read stages at which the I word and then the Q word sit in the capture flops
    localparam int I_STAGE = 3;
    localparam int Q_STAGE = 4;

    logic             active_q;
    logic [9:0]       index_q;
    logic [2:0]       credit_q;
    logic             pop;
    logic             issue;
    logic [3:0]       read_q;
    logic [3:0][7:0]  pixel_q;
    logic [Q_STAGE:0]      stage_valid_q;
    logic [Q_STAGE:0][1:0] stage_lane_q;
    logic [Q_STAGE:0]      stage_last_q;
    logic [3:0][31:0] capture_q;
    logic [31:0]      i_word_q;
    logic             arrive;
    logic [64:0]      arrival;

    logic [STORED-1:0][64:0] store_q;
    logic [2:0]       store_count_q;
    logic [2:0]       store_read_q;
    logic [2:0]       store_write_q;
    logic [64:0]      store_head;
    logic             output_free;
    logic             from_store;
    logic             to_store;
    logic             valid_q;
    // copy of valid_q for the drain's own logic, so that valid_q drives little but img_valid
    (* keep *) logic  valid_copy_q;
    logic [63:0]      data_q;
    logic             last_q;
    logic             done_q;

    logic             store_empty;
    logic [2:0]       store_read_next;
    logic [2:0]       store_write_next;
    logic             free_from_store;
    logic             free_to_store;
    logic             held_from_store;
    logic             held_to_store;
    // kept, so that synthesis does not merge img_ready back into the logic behind them
    (* keep *) logic [2:0]  credit_popped;
    (* keep *) logic [2:0]  credit_kept;
    (* keep *) logic [64:0] output_next;
    (* keep *) logic [64:0] output_held;
    (* keep *) logic        free_valid;
    (* keep *) logic        held_valid;
    (* keep *) logic [2:0]  free_store_count;
    (* keep *) logic [2:0]  held_store_count;
    (* keep *) logic [2:0]  free_store_read;
    (* keep *) logic [2:0]  held_store_read;
    (* keep *) logic [2:0]  free_store_write;
    (* keep *) logic [2:0]  held_store_write;

    assign pop = valid_q && img_ready;
    // a credit returns one cycle after its pop, so that img_ready reaches no read logic
    assign issue = active_q && credit_q != 3'd0;
    assign credit_popped = credit_q + 3'(valid_copy_q) - 3'(issue);
    assign credit_kept = credit_q - 3'(issue);

    // read issue in output order, pixel p of lanes 0 to 3 then pixel p + 1
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            active_q <= 1'b0;
            index_q <= 10'd0;
            credit_q <= 3'(DEPTH);
            read_q <= 4'b0;
        end else begin
            if (start) begin
                active_q <= 1'b1;
            end else if (issue && index_q == 10'd1023) begin
                active_q <= 1'b0;
            end
            if (issue) begin
                index_q <= index_q + 10'd1;
            end
            credit_q <= img_ready ? credit_popped : credit_kept;
            for (int j = 0; j < 4; j++) begin
                read_q[j] <= issue && index_q[1:0] == 2'(j);
            end
        end
    end

    // pixel of each lane's next read, one gate a lane
    for (genvar j = 0; j < 4; j++) begin : g_pixel
        logic pixel_clock;

        bpa_clock_gate u_gate (
            .clock       (clock),
            .enable      ((issue && index_q[1:0] == 2'(j)) || !reset_n),
            .test_enable (scan_en),
            .gated_clock (pixel_clock)
        );

        always_ff @(posedge pixel_clock or negedge reset_n) begin
            if (!reset_n) begin
                pixel_q[j] <= 8'd0;
            end else begin
                pixel_q[j] <= index_q[9:2];
            end
        end
    end

    assign dr_read = read_q;
    assign dr_pixel = pixel_q;

    // reads in flight
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage_valid_q <= '0;
            stage_lane_q <= '0;
            stage_last_q <= '0;
        end else begin
            stage_valid_q <= {stage_valid_q[Q_STAGE-1:0], issue};
            stage_lane_q <= {stage_lane_q[Q_STAGE-1:0], index_q[1:0]};
            stage_last_q <= {stage_last_q[Q_STAGE-1:0], index_q == 10'd1023};
        end
    end

    // read data leaves the macro after the falling edge, so nothing sits ahead of these flops
    // each lane's capture gate opens for the edges that take its I and Q words
    for (genvar j = 0; j < 4; j++) begin : g_capture
        logic capture_clock;

        bpa_clock_gate u_gate (
            .clock       (clock),
            .enable      ((stage_valid_q[I_STAGE-1] && stage_lane_q[I_STAGE-1] == 2'(j))
                          || (stage_valid_q[Q_STAGE-1] && stage_lane_q[Q_STAGE-1] == 2'(j))),
            .test_enable (scan_en),
            .gated_clock (capture_clock)
        );

        always_ff @(posedge capture_clock) begin
            capture_q[j] <= acc_dout[j];
        end
    end

    logic i_word_clock;

    bpa_clock_gate u_i_word_gate (
        .clock       (clock),
        .enable      (stage_valid_q[I_STAGE]),
        .test_enable (scan_en),
        .gated_clock (i_word_clock)
    );

    always_ff @(posedge i_word_clock) begin
        i_word_q <= capture_q[stage_lane_q[I_STAGE]];
    end

    assign arrive = stage_valid_q[Q_STAGE];
    assign arrival = {stage_last_q[Q_STAGE], capture_q[stage_lane_q[Q_STAGE]], i_word_q};

    // pixel buffer behind the output register
    always_comb begin
        store_head = '0;
        for (int e = 0; e < STORED; e++) begin
            if (store_read_q == 3'(e)) begin
                store_head = store_q[e];
            end
        end
    end

    assign output_free = !valid_q || pop;
    assign from_store = output_free && store_count_q != 3'd0;
    assign to_store = arrive && !(output_free && store_count_q == 3'd0);

    // next state of the output side for img_ready high and for img_ready low, from registered state
    // alone, so that img_ready only chooses between the two at each register
    assign store_empty = store_count_q == 3'd0;
    assign store_read_next = store_read_q == 3'(STORED - 1) ? 3'd0 : store_read_q + 3'd1;
    assign store_write_next = store_write_q == 3'(STORED - 1) ? 3'd0 : store_write_q + 3'd1;
    assign output_next = !store_empty ? store_head : arrive ? arrival : {last_q, data_q};
    assign output_held = valid_copy_q ? {last_q, data_q} : output_next;

    assign free_valid = !store_empty || arrive;
    assign held_valid = valid_copy_q || free_valid;

    assign free_from_store = !store_empty;
    assign free_to_store = arrive && !store_empty;
    assign held_from_store = !valid_copy_q && !store_empty;
    assign held_to_store = arrive && (valid_copy_q || !store_empty);

    assign free_store_count = store_count_q + 3'(free_to_store) - 3'(free_from_store);
    assign held_store_count = store_count_q + 3'(held_to_store) - 3'(held_from_store);
    assign free_store_read = free_from_store ? store_read_next : store_read_q;
    assign held_store_read = held_from_store ? store_read_next : store_read_q;
    assign free_store_write = free_to_store ? store_write_next : store_write_q;
    assign held_store_write = held_to_store ? store_write_next : store_write_q;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            store_count_q <= 3'd0;
            store_read_q <= 3'd0;
            store_write_q <= 3'd0;
            valid_q <= 1'b0;
            valid_copy_q <= 1'b0;
            data_q <= 64'd0;
            last_q <= 1'b0;
            done_q <= 1'b0;
        end else begin
            done_q <= img_ready && valid_copy_q && last_q;
            store_count_q <= img_ready ? free_store_count : held_store_count;
            store_read_q <= img_ready ? free_store_read : held_store_read;
            store_write_q <= img_ready ? free_store_write : held_store_write;
            valid_q <= img_ready ? free_valid : held_valid;
            valid_copy_q <= img_ready ? free_valid : held_valid;
            {last_q, data_q} <= img_ready ? output_next : output_held;
        end
    end

    // stored pixels, one gate an entry
    // the gate opens on every arrival at the write entry, whether or not the pixel is stored, so that
    // img_ready reaches no gate enable; the write entry is free unless the buffer is full, and then the
    // arrival replaces the head in the edge that moves it to the output register
    for (genvar e = 0; e < STORED; e++) begin : g_store
        logic store_clock;

        bpa_clock_gate u_gate (
            .clock       (clock),
            .enable      (arrive && store_write_q == 3'(e)),
            .test_enable (scan_en),
            .gated_clock (store_clock)
        );

        always_ff @(posedge store_clock) begin
            store_q[e] <= arrival;
        end
    end

    assign img_valid = valid_q;
    assign img_data = data_q;
    assign img_last = last_q;
    assign done = done_q;

    assert property (@(posedge clock) disable iff (!reset_n)
        to_store |-> store_count_q != 3'(STORED) || from_store);
    // an arrival at a full buffer only replaces the pixel that leaves it in the same edge
    assert property (@(posedge clock) disable iff (!reset_n)
        arrive && store_count_q == 3'(STORED) |-> from_store && store_read_q == store_write_q);
    assert property (@(posedge clock) disable iff (!reset_n)
        32'(credit_q) + 32'(store_count_q) + 32'(valid_q) + 32'(stage_valid_q[0]) + 32'(stage_valid_q[1])
        + 32'(stage_valid_q[2]) + 32'(stage_valid_q[3]) + 32'(stage_valid_q[4]) == DEPTH);

endmodule
