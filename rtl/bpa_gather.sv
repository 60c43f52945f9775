module bpa_gather (
    input  logic             clock,
    input  logic             reset_n,
    input  logic             scan_en,
    input  logic             read_half,

    input  logic [3:0]       request_valid,
    input  logic [3:0][9:0]  request_bin,
    input  logic [3:0]       request_lo,
    input  logic [3:0]       request_hi,
    output logic [3:0]       grant,

    output logic [3:0]       return_valid,
    output logic [3:0][31:0] return_lo,
    output logic [3:0][31:0] return_hi,

    output logic [3:0]       bank_csb,
    output logic [3:0][8:0]  bank_addr,
    input  logic [3:0][31:0] bank_dout
);

    logic [3:0][1:0] low_bank;
    logic [3:0][1:0] high_bank;
    logic [3:0][3:0] need;
    logic [3:0][3:0][7:0] word;
    logic [3:0][3:0] compatible;
    logic [3:0]      candidate;
    logic [3:0][3:0] granted_from;
    logic [3:0][1:0] pointer_from;
    logic [3:0]      grant_next;
    logic [1:0]      pointer_next;
    logic [3:0]      bank_read_next;
    logic [3:0][7:0] bank_word_next;

    logic [3:0]      grant_q;
    logic [1:0]      pointer_q;
    logic [3:0]      bank_csb_q;
    logic [3:0][8:0] bank_addr_q;
    logic [3:0]      valid_1_q;
    logic [3:0]      valid_2_q;
    logic [3:0]      valid_3_q;
    logic [3:0][1:0] select_1_q;
    logic [3:0][1:0] select_2_q;
    logic [3:0][1:0] select_3_q;
    logic [3:0]      bank_read_q;
    logic [3:0][31:0] bank_data_q;

    // banks and words named by each request
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            low_bank[j] = request_bin[j][1:0];
            high_bank[j] = request_bin[j][1:0] + 2'd1;
            for (int b = 0; b < 4; b++) begin
                need[j][b] = (request_lo[j] && low_bank[j] == 2'(b))
                          || (request_hi[j] && high_bank[j] == 2'(b));
                word[j][b] = request_bin[j][9:2];
            end
            // bin k + 1 wraps into bank 0 at the next word
            if (low_bank[j] == 2'd3) begin
                word[j][0] = request_bin[j][9:2] + 8'd1;
            end
        end
    end

    // pairs of requests that can share the banks
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int m = 0; m < 4; m++) begin
                compatible[i][m] = 1'b1;
                for (int b = 0; b < 4; b++) begin
                    if (need[i][b] && need[m][b] && word[i][b] != word[m][b]) begin
                        compatible[i][m] = 1'b0;
                    end
                end
            end
        end
    end

    // a lane granted last cycle still shows that request
    assign candidate = request_valid & ~grant_q;

    // greedy pass for every pointer value, chosen by the pointer at the end
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            granted_from[p] = 4'b0;
            pointer_from[p] = 2'(p);
            for (int n = 0; n < 4; n++) begin
                logic [1:0] lane;
                logic       fits;
                lane = 2'(p + n);
                fits = candidate[lane];
                for (int e = 0; e < n; e++) begin
                    logic [1:0] earlier;
                    earlier = 2'(p + e);
                    if (granted_from[p][earlier] && !compatible[earlier][lane]) begin
                        fits = 1'b0;
                    end
                end
                granted_from[p][lane] = fits;
            end
            for (int n = 3; n >= 0; n--) begin
                logic [1:0] lane;
                lane = 2'(p + n);
                if (candidate[lane]) begin
                    pointer_from[p] = lane + 2'd1;
                end
            end
        end
    end

    assign grant_next = granted_from[pointer_q];
    assign pointer_next = pointer_from[pointer_q];

    // bank addresses of the granted set
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_read_next[b] = 1'b0;
            bank_word_next[b] = 8'd0;
            for (int j = 0; j < 4; j++) begin
                if (grant_next[j] && need[j][b]) begin
                    bank_read_next[b] = 1'b1;
                    bank_word_next[b] = bank_word_next[b] | word[j][b];
                end
            end
        end
    end

    // cycle 0 to 1: grant and bank port registers
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            grant_q <= 4'b0;
            pointer_q <= 2'd0;
            bank_csb_q <= 4'hf;
            bank_addr_q <= '0;
            valid_1_q <= 4'b0;
            select_1_q <= '0;
        end else begin
            grant_q <= grant_next;
            pointer_q <= pointer_next;
            valid_1_q <= grant_next;
            select_1_q <= low_bank;
            for (int b = 0; b < 4; b++) begin
                bank_csb_q[b] <= !bank_read_next[b];
                bank_addr_q[b] <= {read_half, bank_word_next[b]};
            end
        end
    end

    assign grant = grant_q;
    assign bank_csb = bank_csb_q;
    assign bank_addr = bank_addr_q;

    // cycles 1 and 2: steering follows the read
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            bank_read_q <= 4'b0;
            valid_2_q <= 4'b0;
            valid_3_q <= 4'b0;
            select_2_q <= '0;
            select_3_q <= '0;
        end else begin
            bank_read_q <= ~bank_csb_q;
            valid_2_q <= valid_1_q;
            valid_3_q <= valid_2_q;
            select_2_q <= select_1_q;
            select_3_q <= select_2_q;
        end
    end

    // read data leaves the macro after the falling edge, so nothing sits ahead of these flops
    // each bank's capture gate opens only in the cycle of its read
    for (genvar b = 0; b < 4; b++) begin : g_capture
        logic capture_clock;

        bpa_clock_gate u_gate (
            .clock       (clock),
            .enable      (bank_read_q[b]),
            .test_enable (scan_en),
            .gated_clock (capture_clock)
        );

        always_ff @(posedge capture_clock) begin
            bank_data_q[b] <= bank_dout[b];
        end
    end

    // cycle 3: crossbar
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            return_lo[j] = bank_data_q[select_3_q[j]];
            return_hi[j] = bank_data_q[select_3_q[j] + 2'd1];
        end
    end

    assign return_valid = valid_3_q;

    // every bin that a lane receives was read in the previous cycle
    for (genvar j = 0; j < 4; j++) begin : g_check_return
        assert property (@(posedge clock) disable iff (!reset_n)
            valid_2_q[j] |-> bank_read_q[select_2_q[j]] || bank_read_q[2'(select_2_q[j] + 2'd1)]);
    end

    // arbitration checks
    for (genvar i = 0; i < 4; i++) begin : g_check_lane
        for (genvar b = 0; b < 4; b++) begin : g_check_bank
            assert property (@(posedge clock) disable iff (!reset_n)
                grant_next[i] && need[i][b] |-> bank_read_next[b] && bank_word_next[b] == word[i][b]);
            for (genvar m = i + 1; m < 4; m++) begin : g_check_pair
                assert property (@(posedge clock) disable iff (!reset_n)
                    grant_next[i] && grant_next[m] && need[i][b] && need[m][b] |-> word[i][b] == word[m][b]);
            end
        end
        assert property (@(posedge clock) disable iff (!reset_n)
            grant_q[i] |-> !grant_next[i]);
        assert property (@(posedge clock) disable iff (!reset_n)
            grant_next[i] |-> request_valid[i] && (request_lo[i] || request_hi[i]));
    end

endmodule
