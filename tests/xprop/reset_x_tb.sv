`timescale 1ns / 1ps

module reset_x_tb;

    localparam realtime CORE_HALF_PERIOD = 6.25;
    localparam realtime APB_HALF_PERIOD = 20.0;
    localparam int IDLE_CYCLES = 400;
    localparam int REPORT_LIMIT = 20;

    logic         core_clk = 1'b0;
    logic         apb_clk = 1'b0;
    logic         core_rst_n;
    logic         apb_rst_n;
    logic         scan_en;
    logic         test_mode;
    logic [10:0]  scan_in;
    wire  [10:0]  scan_out;
    logic         rl_valid;
    wire          rl_ready;
    logic [63:0]  rl_data;
    logic         rl_last;
    wire          img_valid;
    logic         img_ready;
    wire  [63:0]  img_data;
    wire          img_last;
    logic [127:0] pt_in;
    wire  [127:0] pt_out;
    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [11:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire          apb_irq;

    always #(CORE_HALF_PERIOD) core_clk = !core_clk;

    initial begin
        #3.0;
        forever #(APB_HALF_PERIOD) apb_clk = !apb_clk;
    end

    bpa_top u_dut (
        .core_clk    (core_clk),
        .apb_clk     (apb_clk),
        .core_rst_n  (core_rst_n),
        .apb_rst_n   (apb_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .rl_valid    (rl_valid),
        .rl_ready    (rl_ready),
        .rl_data     (rl_data),
        .rl_last     (rl_last),
        .img_valid   (img_valid),
        .img_ready   (img_ready),
        .img_data    (img_data),
        .img_last    (img_last),
        .pt_in       (pt_in),
        .pt_out      (pt_out),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .apb_irq     (apb_irq)
    );

    // checked outputs
    // img_data is defined only while img_valid is high, and pt_out only from the third core cycle
    bit checking = 1'b0;
    bit pass_through_known = 1'b0;
    int failures = 0;

    function automatic void check(string name, logic [127:0] value, int width);
        if (!checking || !$isunknown(value))
            return;
        failures++;
        if (failures <= REPORT_LIMIT)
            $error("xprop: %s is %0h at %0.1f ns", name, value & ((128'd1 << width) - 1), $realtime);
    endfunction

    always @(rl_ready, img_valid, img_last, apb_pready, apb_pslverr, apb_irq, apb_prdata, scan_out, checking) begin
        check("rl_ready", rl_ready, 1);
        check("img_valid", img_valid, 1);
        check("img_last", img_last, 1);
        check("apb_pready", apb_pready, 1);
        check("apb_pslverr", apb_pslverr, 1);
        check("apb_irq", apb_irq, 1);
        check("apb_prdata", apb_prdata, 32);
        check("scan_out", scan_out, 11);
    end

    always @(img_valid, img_data, checking)
        if (img_valid === 1'b1)
            check("img_data", img_data, 64);

    always @(pt_out, pass_through_known)
        if (pass_through_known)
            check("pt_out", pt_out, 128);

    // sampled at both clocks too, in case a value is unknown from the start and never changes
    always @(negedge core_clk) begin
        check("rl_ready", rl_ready, 1);
        check("img_valid", img_valid, 1);
        check("img_last", img_last, 1);
        if (pass_through_known)
            check("pt_out", pt_out, 128);
    end

    always @(negedge apb_clk) begin
        check("apb_pready", apb_pready, 1);
        check("apb_pslverr", apb_pslverr, 1);
        check("apb_irq", apb_irq, 1);
        check("apb_prdata", apb_prdata, 32);
    end

    // reset and idle
    // the resets fall from unknown a moment after time 0, so that every flop sees the edge
    initial begin
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        rl_valid = 1'b0;
        rl_data = '0;
        rl_last = 1'b0;
        img_ready = 1'b0;
        pt_in = '0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = '0;
        apb_pwdata = '0;

        #1.0;
        core_rst_n = 1'b0;
        apb_rst_n = 1'b0;
        #1.0;
        checking = 1'b1;

        repeat (3) @(posedge core_clk);
        #1.0;
        pass_through_known = 1'b1;

        repeat (8) @(posedge apb_clk);
        #7.0;
        apb_rst_n = 1'b1;
        repeat (5) @(posedge core_clk);
        #3.0;
        core_rst_n = 1'b1;

        repeat (IDLE_CYCLES) @(posedge core_clk);
        #1.0;
        $display("xprop: rl_ready %b, img_valid %b, img_last %b, apb_pready %b, apb_pslverr %b, apb_irq %b, apb_prdata %h",
            rl_ready, img_valid, img_last, apb_pready, apb_pslverr, apb_irq, apb_prdata);
        if ($isunknown(img_data))
            $display("xprop: img_data is unknown while img_valid is low, which the interface allows");
        if (failures != 0)
            $fatal(1, "xprop: %0d unknown outputs after reset", failures);
        $display("xprop: outputs known for %0d core cycles after reset", IDLE_CYCLES);
        $finish;
    end

endmodule
