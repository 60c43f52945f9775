module bpa_accumulator (
    input  logic        clock,
    input  logic        reset_n,

    input  logic        start,
    input  logic        first_pulse,

    input  logic        pop,
    input  logic        pop_in_range,
    input  logic [16:0] rotated_i,
    input  logic [16:0] rotated_q,

    output logic        acc_csb0,
    output logic        acc_web0,
    output logic [8:0]  acc_addr0,
    output logic [31:0] acc_din0,
    output logic        acc_csb1,
    output logic [8:0]  acc_addr1,
    input  logic [31:0] acc_dout1,

    input  logic        dr_read,
    input  logic [7:0]  dr_pixel,

    output logic        ctl_busy,
    output logic        ctl_done
);

    // pulse state
    logic       first_active;
    logic [7:0] pixel;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            first_active <= 1'b0;
            pixel        <= '0;
        end else if (start) begin
            first_active <= first_pulse;
            pixel        <= '0;
        end else if (pop) begin
            pixel        <= pixel + 8'd1;
        end
    end

    // pixel context, one register a slot
    typedef struct packed {
        logic [7:0] pixel;
        logic       in_range;
        logic       last;
    } context_t;

    logic [7:1] step;
    context_t   context_pop;
    context_t   context_read;
    context_t   context_add;
    context_t   context_write;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            step          <= '0;
            context_pop   <= '0;
            context_read  <= '0;
            context_add   <= '0;
            context_write <= '0;
        end else begin
            step <= {step[6:1], pop};
            if (pop) begin
                context_pop <= '{pixel: pixel, in_range: pop_in_range, last: pixel == 8'hff};
            end
            if (step[2]) begin
                context_read <= context_pop;
            end
            if (step[4]) begin
                context_add <= context_read;
            end
            if (step[6]) begin
                context_write <= context_add;
            end
        end
    end

    // port 1 reads, skipped in a tile's first pulse
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            acc_csb1  <= 1'b1;
            acc_addr1 <= '0;
        end else if (step[3]) begin
            acc_csb1  <= first_active;
            acc_addr1 <= {context_read.pixel, 1'b0};
        end else if (step[4]) begin
            acc_csb1  <= first_active;
            acc_addr1 <= {context_read.pixel, 1'b1};
        end else begin
            acc_csb1  <= 1'b1;
        end
    end

    // read data arrives after the falling edge, so nothing may sit before this flop
    logic [31:0] stored;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stored <= '0;
        end else begin
            stored <= acc_dout1;
        end
    end

    // sums
    logic [31:0] base;
    logic [31:0] sum_i;
    logic [31:0] sum_q;

    assign base  = first_active ? 32'd0 : stored;
    assign sum_i = base + (context_add.in_range ? {{15{rotated_i[16]}}, rotated_i} : 32'd0);
    assign sum_q = base + (context_write.in_range ? {{15{rotated_q[16]}}, rotated_q} : 32'd0);

    // port 0 writes, then drain reads
    logic       drain_second;
    logic [7:0] drain_pixel;
    logic       last_write;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            acc_csb0     <= 1'b1;
            acc_web0     <= 1'b1;
            acc_addr0    <= '0;
            acc_din0     <= '0;
            drain_second <= 1'b0;
            drain_pixel  <= '0;
            last_write   <= 1'b0;
        end else begin
            last_write   <= 1'b0;
            drain_second <= 1'b0;
            if (step[6]) begin
                acc_csb0  <= 1'b0;
                acc_web0  <= 1'b0;
                acc_addr0 <= {context_add.pixel, 1'b0};
                acc_din0  <= sum_i;
            end else if (step[7]) begin
                acc_csb0   <= 1'b0;
                acc_web0   <= 1'b0;
                acc_addr0  <= {context_write.pixel, 1'b1};
                acc_din0   <= sum_q;
                last_write <= context_write.last;
            end else if (dr_read) begin
                acc_csb0     <= 1'b0;
                acc_web0     <= 1'b1;
                acc_addr0    <= {dr_pixel, 1'b0};
                drain_second <= 1'b1;
                drain_pixel  <= dr_pixel;
            end else if (drain_second) begin
                acc_csb0  <= 1'b0;
                acc_web0  <= 1'b1;
                acc_addr0 <= {drain_pixel, 1'b1};
            end else begin
                acc_csb0  <= 1'b1;
                acc_web0  <= 1'b1;
            end
        end
    end

    // pulse status
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            ctl_busy <= 1'b0;
            ctl_done <= 1'b0;
        end else begin
            ctl_done <= last_write;
            if (start) begin
                ctl_busy <= 1'b1;
            end else if (ctl_done) begin
                ctl_busy <= 1'b0;
            end
        end
    end

    // checks
    drain_collision: assert property (
        @(posedge clock) disable iff (!reset_n) dr_read |-> !step[6] && !step[7] && !drain_second
    );

endmodule
