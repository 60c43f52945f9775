module bpa_apb (
    input  logic        apb_clk,
    input  logic        apb_reset_n,
    input  logic        core_rst_n,
    input  logic        test_mode,

    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        apb_irq,

    output logic        request,
    output logic [9:0]  request_index,
    output logic        request_write,
    output logic [31:0] request_wdata,
    input  logic        acknowledge,
    input  logic [31:0] response_rdata,
    input  logic        response_error,
    input  logic        core_irq
);

    logic        core_released;
    logic        core_released_1_q;
    logic        core_released_2_q;
    logic        core_in_reset;
    logic        acknowledge_sync;
    logic        irq_sync;
    logic        irq_q;
    logic        enabled_q;
    logic        waiting_q;
    logic        request_q;
    logic        access;
    logic [9:0]  index_q;
    logic        write_q;
    logic [31:0] wdata_q;
    logic [31:0] prdata_q;
    logic        pready_q;
    logic        pslverr_q;
    logic [1:0]  paddr_unused;

    // core reset flag, set at once and released through two flops
    bpa_reset_sync u_core_reset_flag (
        .clock       (apb_clk),
        .reset_in_n  (core_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_released)
    );

    // two plain flops so that the flag's assertion is synchronized too
    always_ff @(posedge apb_clk) begin
        core_released_1_q <= core_released;
        core_released_2_q <= core_released_1_q;
    end

    assign core_in_reset = !core_released_2_q;

    // the acknowledge synchronizer keeps running through an APB reset, so a stale high is seen
    bpa_sync u_acknowledge_sync (
        .clock    (apb_clk),
        .reset_n  (1'b1),
        .async_in (acknowledge),
        .sync_out (acknowledge_sync)
    );

    // access phase, four-phase request and acknowledge
    assign access = apb_psel && apb_penable && !pready_q;

    always_ff @(posedge apb_clk or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            enabled_q <= 1'b0;
            waiting_q <= 1'b0;
            request_q <= 1'b0;
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
            prdata_q <= 32'd0;
        end else begin
            enabled_q <= 1'b1;
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
            prdata_q <= 32'd0;
            if (!waiting_q) begin
                if (access && core_in_reset) begin
                    pready_q <= 1'b1;
                    pslverr_q <= 1'b1;
                end else if (access && enabled_q && !acknowledge_sync) begin
                    request_q <= 1'b1;
                    waiting_q <= 1'b1;
                end
            end else if (core_in_reset) begin
                request_q <= 1'b0;
                waiting_q <= 1'b0;
                pready_q <= 1'b1;
                pslverr_q <= 1'b1;
            end else if (acknowledge_sync) begin
                request_q <= 1'b0;
                waiting_q <= 1'b0;
                pready_q <= 1'b1;
                pslverr_q <= response_error;
                prdata_q <= write_q ? 32'd0 : response_rdata;
            end
        end
    end

    // held from the request's rise to the acknowledge's fall, and never reset, so that
    // a core still sampling them after an APB reset sees the old access
    always_ff @(posedge apb_clk) begin
        if (enabled_q && !waiting_q && access && !core_in_reset && !acknowledge_sync) begin
            index_q <= apb_paddr[11:2];
            write_q <= apb_pwrite;
            wdata_q <= apb_pwdata;
        end
    end

    assign paddr_unused = apb_paddr[1:0];
    assign request = request_q;
    assign request_index = index_q;
    assign request_write = write_q;
    assign request_wdata = wdata_q;
    assign apb_prdata = prdata_q;
    assign apb_pready = pready_q;
    assign apb_pslverr = pslverr_q;

    // interrupt
    bpa_sync u_irq_sync (
        .clock    (apb_clk),
        .reset_n  (apb_reset_n),
        .async_in (core_irq),
        .sync_out (irq_sync)
    );

    always_ff @(posedge apb_clk or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            irq_q <= 1'b0;
        end else begin
            irq_q <= irq_sync;
        end
    end

    assign apb_irq = irq_q;

endmodule
