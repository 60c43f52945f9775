module bpa_top (
    input  logic         core_clk,
    input  logic         apb_clk,
    input  logic         core_rst_n,
    input  logic         apb_rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [10:0]  scan_in,
    output logic [10:0]  scan_out,

    input  logic         rl_valid,
    output logic         rl_ready,
    input  logic [63:0]  rl_data,
    input  logic         rl_last,

    output logic         img_valid,
    input  logic         img_ready,
    output logic [63:0]  img_data,
    output logic         img_last,

    input  logic [127:0] pt_in,
    output logic [127:0] pt_out,

    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    output logic         apb_irq
);

    logic             core_reset_n;
    logic             apb_reset_n;

    logic [3:0]       line_write_csb;
    logic [3:0][8:0]  line_write_addr;
    logic [3:0][31:0] line_write_data;
    logic [3:0]       line_read_csb;
    logic [3:0][8:0]  line_read_addr;
    logic [3:0][31:0] line_read_data;
    logic [3:0][31:0] line_dout0_unused;
    logic             line_extra_edge;

    logic             line_done;
    logic             line_void;
    logic             line_half;
    logic             line_error;
    logic             resync;
    logic             release_valid;
    logic             release_half;
    logic [1:0]       lines_ready;
    logic             read_half;

    logic [6:0]       geo_word_write;
    logic [31:0]      geo_write_data;
    logic             geo_push;
    logic             push_allowed;
    logic [6:0][31:0] geo_staged;
    logic [1:0]       queue_count;
    logic             geometry_ready;
    logic [3:0]       geo_valid;
    logic [2:0]       geo_addr;
    logic [31:0]      geo_data;

    logic             run;
    logic [15:0]      tile_pulses;
    logic             ctl_start;
    logic             ctl_first;
    logic             ctl_void;
    logic [3:0]       ctl_busy;
    logic [3:0]       ctl_done;
    logic             drain_start;
    logic             drain_done;
    logic             tile_active;
    logic             pulse_active;
    logic             draining;
    logic             tile_done;
    logic             pulse_end;
    logic [15:0]      pulse_count;
    logic [15:0]      last_pulse_cycles;
    logic [15:0]      pulse_cycles;

    logic [3:0]       gq_valid;
    logic [3:0][9:0]  gq_bin;
    logic [3:0]       gq_lo;
    logic [3:0]       gq_hi;
    logic [3:0]       gq_grant;
    logic [3:0]       gd_valid;
    logic [3:0][31:0] gd_lo;
    logic [3:0][31:0] gd_hi;

    logic [3:0]       acc_csb0;
    logic [3:0]       acc_web0;
    logic [3:0][8:0]  acc_addr0;
    logic [3:0][31:0] acc_din0;
    logic [3:0][31:0] acc_dout0;
    logic [3:0]       acc_csb1;
    logic [3:0][8:0]  acc_addr1;
    logic [3:0][31:0] acc_dout1;
    logic [3:0]       dr_read;
    logic [3:0][7:0]  dr_pixel;

    logic             request;
    logic [9:0]       request_index;
    logic             request_write;
    logic [31:0]      request_wdata;
    logic             acknowledge;
    logic [31:0]      response_rdata;
    logic             response_error;
    logic             core_irq;

    logic [127:0]     pt_middle;
    logic [2:0]       scan_in_unused;

    // resets
    bpa_reset_sync u_core_reset_sync (
        .clock       (core_clk),
        .reset_in_n  (core_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_n)
    );

    bpa_reset_sync u_apb_reset_sync (
        .clock       (apb_clk),
        .reset_in_n  (apb_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (apb_reset_n)
    );

    // line input
    bpa_line_loader u_line_loader (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .rl_valid      (rl_valid),
        .rl_ready      (rl_ready),
        .rl_data       (rl_data),
        .rl_last       (rl_last),
        .release_valid (release_valid),
        .release_half  (release_half),
        .line_done     (line_done),
        .line_void     (line_void),
        .line_half     (line_half),
        .line_error    (line_error),
        .resync        (resync),
        .bank_csb      (line_write_csb),
        .bank_addr     (line_write_addr),
        .bank_din      (line_write_data),
        .extra_edge    (line_extra_edge)
    );

    // line banks, port 0 written by the loader and port 1 read by the gather

    bpa_sram u_line_bank0 (
        .clock      (core_clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .extra_edge (line_extra_edge),
        .csb0       (line_write_csb[0]),
        .web0       (1'b0),
        .wmask0     (4'hf),
        .addr0      (line_write_addr[0]),
        .din0       (line_write_data[0]),
        .dout0      (line_dout0_unused[0]),
        .csb1       (line_read_csb[0]),
        .addr1      (line_read_addr[0]),
        .dout1      (line_read_data[0])
    );

    bpa_sram u_line_bank1 (
        .clock      (core_clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .extra_edge (line_extra_edge),
        .csb0       (line_write_csb[1]),
        .web0       (1'b0),
        .wmask0     (4'hf),
        .addr0      (line_write_addr[1]),
        .din0       (line_write_data[1]),
        .dout0      (line_dout0_unused[1]),
        .csb1       (line_read_csb[1]),
        .addr1      (line_read_addr[1]),
        .dout1      (line_read_data[1])
    );

    bpa_sram u_line_bank2 (
        .clock      (core_clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .extra_edge (line_extra_edge),
        .csb0       (line_write_csb[2]),
        .web0       (1'b0),
        .wmask0     (4'hf),
        .addr0      (line_write_addr[2]),
        .din0       (line_write_data[2]),
        .dout0      (line_dout0_unused[2]),
        .csb1       (line_read_csb[2]),
        .addr1      (line_read_addr[2]),
        .dout1      (line_read_data[2])
    );

    bpa_sram u_line_bank3 (
        .clock      (core_clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .extra_edge (line_extra_edge),
        .csb0       (line_write_csb[3]),
        .web0       (1'b0),
        .wmask0     (4'hf),
        .addr0      (line_write_addr[3]),
        .din0       (line_write_data[3]),
        .dout0      (line_dout0_unused[3]),
        .csb1       (line_read_csb[3]),
        .addr1      (line_read_addr[3]),
        .dout1      (line_read_data[3])
    );

    // arbiter and crossbar
    bpa_gather u_gather (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .read_half     (read_half),
        .request_valid (gq_valid),
        .request_bin   (gq_bin),
        .request_lo    (gq_lo),
        .request_hi    (gq_hi),
        .grant         (gq_grant),
        .return_valid  (gd_valid),
        .return_lo     (gd_lo),
        .return_hi     (gd_hi),
        .bank_csb      (line_read_csb),
        .bank_addr     (line_read_addr),
        .bank_dout     (line_read_data)
    );

    // geometry
    bpa_geometry u_geometry (
        .clock        (core_clk),
        .reset_n      (core_reset_n),
        .scan_en      (scan_en),
        .word_write   (geo_word_write),
        .write_data   (geo_write_data),
        .push         (geo_push),
        .push_allowed (push_allowed),
        .staged       (geo_staged),
        .queue_count  (queue_count),
        .ready        (geometry_ready),
        .taken        (ctl_start),
        .geo_valid    (geo_valid),
        .geo_addr     (geo_addr),
        .geo_data     (geo_data)
    );

    // pulses and tiles
    bpa_sequencer u_sequencer (
        .clock             (core_clk),
        .reset_n           (core_reset_n),
        .scan_en           (scan_en),
        .run               (run),
        .tile_pulses       (tile_pulses),
        .line_done         (line_done),
        .line_void         (line_void),
        .line_half         (line_half),
        .release_valid     (release_valid),
        .release_half      (release_half),
        .lines_ready       (lines_ready),
        .geometry_ready    (geometry_ready),
        .ctl_start         (ctl_start),
        .ctl_first         (ctl_first),
        .ctl_void          (ctl_void),
        .lane_busy         (ctl_busy),
        .lane_done         (ctl_done),
        .read_half         (read_half),
        .drain_start       (drain_start),
        .drain_done        (drain_done),
        .tile_active       (tile_active),
        .pulse_active      (pulse_active),
        .draining          (draining),
        .tile_done         (tile_done),
        .pulse_end         (pulse_end),
        .pulse_count       (pulse_count),
        .last_pulse_cycles (last_pulse_cycles),
        .pulse_cycles      (pulse_cycles)
    );

    // lanes

    bpa_lane u_lane0 (
        .core_clk   (core_clk),
        .core_rst_n (core_reset_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in[1:0]),
        .scan_out   (scan_out[1:0]),
        .geo_valid  (geo_valid[0]),
        .geo_addr   (geo_addr),
        .geo_data   (geo_data),
        .ctl_start  (ctl_start),
        .ctl_first  (ctl_first),
        .ctl_void   (ctl_void),
        .ctl_busy   (ctl_busy[0]),
        .ctl_done   (ctl_done[0]),
        .gq_valid   (gq_valid[0]),
        .gq_bin     (gq_bin[0]),
        .gq_lo      (gq_lo[0]),
        .gq_hi      (gq_hi[0]),
        .gq_grant   (gq_grant[0]),
        .gd_valid   (gd_valid[0]),
        .gd_lo      (gd_lo[0]),
        .gd_hi      (gd_hi[0]),
        .acc_csb0   (acc_csb0[0]),
        .acc_web0   (acc_web0[0]),
        .acc_addr0  (acc_addr0[0]),
        .acc_din0   (acc_din0[0]),
        .acc_csb1   (acc_csb1[0]),
        .acc_addr1  (acc_addr1[0]),
        .acc_dout1  (acc_dout1[0]),
        .dr_read    (dr_read[0]),
        .dr_pixel   (dr_pixel[0])
    );

    bpa_lane u_lane1 (
        .core_clk   (core_clk),
        .core_rst_n (core_reset_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in[3:2]),
        .scan_out   (scan_out[3:2]),
        .geo_valid  (geo_valid[1]),
        .geo_addr   (geo_addr),
        .geo_data   (geo_data),
        .ctl_start  (ctl_start),
        .ctl_first  (ctl_first),
        .ctl_void   (ctl_void),
        .ctl_busy   (ctl_busy[1]),
        .ctl_done   (ctl_done[1]),
        .gq_valid   (gq_valid[1]),
        .gq_bin     (gq_bin[1]),
        .gq_lo      (gq_lo[1]),
        .gq_hi      (gq_hi[1]),
        .gq_grant   (gq_grant[1]),
        .gd_valid   (gd_valid[1]),
        .gd_lo      (gd_lo[1]),
        .gd_hi      (gd_hi[1]),
        .acc_csb0   (acc_csb0[1]),
        .acc_web0   (acc_web0[1]),
        .acc_addr0  (acc_addr0[1]),
        .acc_din0   (acc_din0[1]),
        .acc_csb1   (acc_csb1[1]),
        .acc_addr1  (acc_addr1[1]),
        .acc_dout1  (acc_dout1[1]),
        .dr_read    (dr_read[1]),
        .dr_pixel   (dr_pixel[1])
    );

    bpa_lane u_lane2 (
        .core_clk   (core_clk),
        .core_rst_n (core_reset_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in[5:4]),
        .scan_out   (scan_out[5:4]),
        .geo_valid  (geo_valid[2]),
        .geo_addr   (geo_addr),
        .geo_data   (geo_data),
        .ctl_start  (ctl_start),
        .ctl_first  (ctl_first),
        .ctl_void   (ctl_void),
        .ctl_busy   (ctl_busy[2]),
        .ctl_done   (ctl_done[2]),
        .gq_valid   (gq_valid[2]),
        .gq_bin     (gq_bin[2]),
        .gq_lo      (gq_lo[2]),
        .gq_hi      (gq_hi[2]),
        .gq_grant   (gq_grant[2]),
        .gd_valid   (gd_valid[2]),
        .gd_lo      (gd_lo[2]),
        .gd_hi      (gd_hi[2]),
        .acc_csb0   (acc_csb0[2]),
        .acc_web0   (acc_web0[2]),
        .acc_addr0  (acc_addr0[2]),
        .acc_din0   (acc_din0[2]),
        .acc_csb1   (acc_csb1[2]),
        .acc_addr1  (acc_addr1[2]),
        .acc_dout1  (acc_dout1[2]),
        .dr_read    (dr_read[2]),
        .dr_pixel   (dr_pixel[2])
    );

    bpa_lane u_lane3 (
        .core_clk   (core_clk),
        .core_rst_n (core_reset_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in[7:6]),
        .scan_out   (scan_out[7:6]),
        .geo_valid  (geo_valid[3]),
        .geo_addr   (geo_addr),
        .geo_data   (geo_data),
        .ctl_start  (ctl_start),
        .ctl_first  (ctl_first),
        .ctl_void   (ctl_void),
        .ctl_busy   (ctl_busy[3]),
        .ctl_done   (ctl_done[3]),
        .gq_valid   (gq_valid[3]),
        .gq_bin     (gq_bin[3]),
        .gq_lo      (gq_lo[3]),
        .gq_hi      (gq_hi[3]),
        .gq_grant   (gq_grant[3]),
        .gd_valid   (gd_valid[3]),
        .gd_lo      (gd_lo[3]),
        .gd_hi      (gd_hi[3]),
        .acc_csb0   (acc_csb0[3]),
        .acc_web0   (acc_web0[3]),
        .acc_addr0  (acc_addr0[3]),
        .acc_din0   (acc_din0[3]),
        .acc_csb1   (acc_csb1[3]),
        .acc_addr1  (acc_addr1[3]),
        .acc_dout1  (acc_dout1[3]),
        .dr_read    (dr_read[3]),
        .dr_pixel   (dr_pixel[3])
    );

    // accumulator banks

    bpa_sram u_acc_bank0 (
        .clock      (core_clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .extra_edge (1'b0),
        .csb0       (acc_csb0[0]),
        .web0       (acc_web0[0]),
        .wmask0     (4'hf),
        .addr0      (acc_addr0[0]),
        .din0       (acc_din0[0]),
        .dout0      (acc_dout0[0]),
        .csb1       (acc_csb1[0]),
        .addr1      (acc_addr1[0]),
        .dout1      (acc_dout1[0])
    );

    bpa_sram u_acc_bank1 (
        .clock      (core_clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .extra_edge (1'b0),
        .csb0       (acc_csb0[1]),
        .web0       (acc_web0[1]),
        .wmask0     (4'hf),
        .addr0      (acc_addr0[1]),
        .din0       (acc_din0[1]),
        .dout0      (acc_dout0[1]),
        .csb1       (acc_csb1[1]),
        .addr1      (acc_addr1[1]),
        .dout1      (acc_dout1[1])
    );

    bpa_sram u_acc_bank2 (
        .clock      (core_clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .extra_edge (1'b0),
        .csb0       (acc_csb0[2]),
        .web0       (acc_web0[2]),
        .wmask0     (4'hf),
        .addr0      (acc_addr0[2]),
        .din0       (acc_din0[2]),
        .dout0      (acc_dout0[2]),
        .csb1       (acc_csb1[2]),
        .addr1      (acc_addr1[2]),
        .dout1      (acc_dout1[2])
    );

    bpa_sram u_acc_bank3 (
        .clock      (core_clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .extra_edge (1'b0),
        .csb0       (acc_csb0[3]),
        .web0       (acc_web0[3]),
        .wmask0     (4'hf),
        .addr0      (acc_addr0[3]),
        .din0       (acc_din0[3]),
        .dout0      (acc_dout0[3]),
        .csb1       (acc_csb1[3]),
        .addr1      (acc_addr1[3]),
        .dout1      (acc_dout1[3])
    );

    // the top's own chains are stitched in the layout
    assign scan_out[10:8] = 3'b000;
    assign scan_in_unused = scan_in[10:8];

    // image drain
    bpa_drain u_drain (
        .clock     (core_clk),
        .reset_n   (core_reset_n),
        .scan_en   (scan_en),
        .start     (drain_start),
        .done      (drain_done),
        .dr_read   (dr_read),
        .dr_pixel  (dr_pixel),
        .acc_dout  (acc_dout0),
        .img_valid (img_valid),
        .img_data  (img_data),
        .img_last  (img_last),
        .img_ready (img_ready)
    );

    // registers and the APB crossing
    bpa_registers u_registers (
        .clock             (core_clk),
        .reset_n           (core_reset_n),
        .scan_en           (scan_en),
        .request           (request),
        .request_index     (request_index),
        .request_write     (request_write),
        .request_wdata     (request_wdata),
        .acknowledge       (acknowledge),
        .response_rdata    (response_rdata),
        .response_error    (response_error),
        .run               (run),
        .tile_pulses       (tile_pulses),
        .geo_word_write    (geo_word_write),
        .geo_write_data    (geo_write_data),
        .geo_push          (geo_push),
        .push_allowed      (push_allowed),
        .geo_staged        (geo_staged),
        .queue_count       (queue_count),
        .geometry_ready    (geometry_ready),
        .tile_active       (tile_active),
        .pulse_active      (pulse_active),
        .draining          (draining),
        .resync            (resync),
        .lines_ready       (lines_ready),
        .pulse_count       (pulse_count),
        .last_pulse_cycles (last_pulse_cycles),
        .pulse_cycles      (pulse_cycles),
        .pulse_start       (ctl_start),
        .pulse_end         (pulse_end),
        .tile_done         (tile_done),
        .line_error        (line_error),
        .irq               (core_irq)
    );

    bpa_apb u_apb (
        .apb_clk        (apb_clk),
        .apb_reset_n    (apb_reset_n),
        .core_rst_n     (core_rst_n),
        .test_mode      (test_mode),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .apb_irq        (apb_irq),
        .request        (request),
        .request_index  (request_index),
        .request_write  (request_write),
        .request_wdata  (request_wdata),
        .acknowledge    (acknowledge),
        .response_rdata (response_rdata),
        .response_error (response_error),
        .core_irq       (core_irq)
    );

    // pass-through stations at one and two thirds of the north edge
    bpa_passthrough u_pt_station0 (
        .clock    (core_clk),
        .data_in  (pt_in),
        .data_out (pt_middle)
    );

    bpa_passthrough u_pt_station1 (
        .clock    (core_clk),
        .data_in  (pt_middle),
        .data_out (pt_out)
    );

endmodule
