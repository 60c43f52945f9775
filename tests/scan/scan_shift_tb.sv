`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int MAX_CHAINS = 11;
    localparam int CHECK_BITS = 256;
    localparam realtime HALF_PERIOD = 25.0;
    localparam realtime APB_OFFSET = 10.0;

    logic                  core_clk = 1'b0;
    logic                  apb_clk = 1'b0;
    logic [MAX_CHAINS-1:0] scan_in = '0;
    wire  [MAX_CHAINS-1:0] scan_out;

    int chains;
    int length [MAX_CHAINS];
    int on_apb [MAX_CHAINS];
    bit configured = 1'b0;
    bit [MAX_CHAINS-1:0] finished = '0;
    int failures [MAX_CHAINS];

    always #(HALF_PERIOD) core_clk = !core_clk;

    initial begin
        #(APB_OFFSET);
        forever #(HALF_PERIOD) apb_clk = !apb_clk;
    end

    // device under test
`ifdef SCAN_LEVEL_TOP
    bpa_top u_dut (
        .core_clk    (core_clk),
        .apb_clk     (apb_clk),
        .core_rst_n  (1'b1),
        .apb_rst_n   (1'b1),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .rl_valid    (1'b0),
        .rl_ready    (),
        .rl_data     (64'd0),
        .rl_last     (1'b0),
        .img_valid   (),
        .img_ready   (1'b0),
        .img_data    (),
        .img_last    (),
        .pt_in       (128'd0),
        .pt_out      (),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (),
        .apb_pready  (),
        .apb_pslverr (),
        .apb_irq     ()
    );
`else
    bpa_lane u_dut (
        .core_clk   (core_clk),
        .core_rst_n (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in[1:0]),
        .scan_out   (scan_out[1:0]),
        .geo_valid  (1'b0),
        .geo_addr   (3'd0),
        .geo_data   (32'd0),
        .ctl_start  (1'b0),
        .ctl_first  (1'b0),
        .ctl_void   (1'b0),
        .ctl_busy   (),
        .ctl_done   (),
        .gq_valid   (),
        .gq_bin     (),
        .gq_lo      (),
        .gq_hi      (),
        .gq_grant   (1'b0),
        .gd_valid   (1'b0),
        .gd_lo      (32'd0),
        .gd_hi      (32'd0),
        .acc_csb0   (),
        .acc_web0   (),
        .acc_addr0  (),
        .acc_din0   (),
        .acc_csb1   (),
        .acc_addr1  (),
        .acc_dout1  (32'd0),
        .dr_read    (1'b0),
        .dr_pixel   (8'd0)
    );

    assign scan_out[MAX_CHAINS-1:2] = '0;
`endif

    // chains from the plusargs
    initial begin
        if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS)
            $fatal(1, "scan: +chains=N is missing or out of range");
        for (int c = 0; c < chains; c++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1)
                $fatal(1, "scan: +length%0d is missing", c);
            if (!$value$plusargs($sformatf("clock%0d=%%d", c), on_apb[c]))
                $fatal(1, "scan: +clock%0d is missing", c);
        end
        configured = 1'b1;
    end

    // shifter and checker of each chain
    // a bit goes in at a falling edge of the chain's clock and must come out at the falling edge
    // exactly length rising edges later
    for (genvar c = 0; c < MAX_CHAINS; c++) begin : g_chain
        bit       sent [$];
        logic     seen [$];
        bit [31:0] state;

        initial begin
            state = 32'h2545_f491 ^ (32'h9e37_79b9 * (c + 1));
            wait (configured);
            if (c < chains) begin
                for (int cycle = 0; cycle < length[c] + CHECK_BITS; cycle++) begin
                    if (on_apb[c] != 0)
                        @(negedge apb_clk);
                    else
                        @(negedge core_clk);
                    if (cycle >= length[c]) begin
                        seen.push_back(scan_out[c]);
                        if (scan_out[c] !== sent[cycle - length[c]])
                            failures[c]++;
                    end
                    state ^= state << 13;
                    state ^= state >> 17;
                    state ^= state << 5;
                    scan_in[c] = state[0];
                    sent.push_back(state[0]);
                end
                if (failures[c] != 0)
                    $error("scan: chain %0d of %0d flops fails %0d of %0d bits, %s", c, length[c], failures[c],
                        CHECK_BITS, behaviour());
                else
                    $display("scan: chain %0d of %0d flops on %s passes %0d bits", c, length[c],
                        on_apb[c] != 0 ? "apb_clk" : "core_clk", CHECK_BITS);
            end
            finished[c] = 1'b1;
        end

        // what the chain did instead, for the report
        function automatic string behaviour();
            int total;
            total = sent.size();
            foreach (seen[i])
                if ($isunknown(seen[i]))
                    return $sformatf("its output is %b from check bit %0d", seen[i], i);
            if (seen.sum() with (int'(item)) inside {0, seen.size()})
                return $sformatf("its output stays at %b", seen[0]);
            for (int delay = 1; delay <= total - 32; delay++) begin
                for (int invert = 0; invert < 2; invert++) begin
                    bit fits;
                    fits = 1'b1;
                    for (int cycle = length[c]; cycle < total && fits; cycle++)
                        if (cycle >= delay && seen[cycle - length[c]] !== (sent[cycle - delay] ^ invert[0]))
                            fits = 1'b0;
                    if (fits)
                        return $sformatf("it shifts in %0d cycles%s", delay, invert ? ", inverted" : "");
                end
            end
            return "no length or polarity fits its output";
        endfunction
    end

    // verdict
    initial begin
        int failed;
        wait (configured);
        wait (&finished);
        failed = 0;
        for (int c = 0; c < chains; c++)
            if (failures[c] != 0)
                failed++;
        if (failed != 0)
            $fatal(1, "scan: %0d of %0d chains fail", failed, chains);
        $display("scan: all %0d chains pass", chains);
        $finish;
    end

    initial begin
        int longest;
        wait (configured);
        longest = 0;
        for (int c = 0; c < chains; c++)
            if (length[c] > longest)
                longest = length[c];
        #(4.0 * HALF_PERIOD * (longest + CHECK_BITS + 4));
        $fatal(1, "scan: the shift did not finish");
    end

endmodule
