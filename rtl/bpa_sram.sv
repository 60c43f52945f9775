module bpa_sram (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        extra_edge,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [8:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        csb1,
    input  logic [8:0]  addr1,
    output logic [31:0] dout1
);

    logic port0_enable;
    logic port1_enable;
    logic port0_clock;
    logic port1_clock;

    // port clocks
    // each gate also opens in reset, so that the macro takes a high chip select before the first access
    assign port0_enable = !csb0 || extra_edge || !reset_n;
    assign port1_enable = !csb1 || !reset_n;

    bpa_clock_gate u_port0_gate (
        .clock       (clock),
        .enable      (port0_enable),
        .test_enable (scan_en),
        .gated_clock (port0_clock)
    );

    bpa_clock_gate u_port1_gate (
        .clock       (clock),
        .enable      (port1_enable),
        .test_enable (scan_en),
        .gated_clock (port1_clock)
    );

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (port0_clock),
        .csb0   (csb0),
        .web0   (web0),
        .wmask0 (wmask0),
        .addr0  (addr0),
        .din0   (din0),
        .dout0  (dout0),
        .clk1   (port1_clock),
        .csb1   (csb1),
        .addr1  (addr1),
        .dout1  (dout1)
    );

    // gate checks
    // a gate passes an edge only for an access, the extra edge, a reset or scan shift
    port0_edge: assert property (
        @(posedge port0_clock) !csb0 || extra_edge || !reset_n || scan_en
    );
    port1_edge: assert property (
        @(posedge port1_clock) !csb1 || !reset_n || scan_en
    );

    // and it passes every such edge, which shows in the high phase after it
    port0_open: assert property (
        @(negedge clock) $past(!csb0 || extra_edge || !reset_n || scan_en) |-> port0_clock
    );
    port1_open: assert property (
        @(negedge clock) $past(!csb1 || !reset_n || scan_en) |-> port1_clock
    );

    // read check
    // the macro keeps the controls that port 0 took at its last edge while its clock is stopped, and a port 1
    // read of the word that port 0 holds a write to returns unknown data; the copy feeds the assertion alone,
    // so synthesis drops it
    logic       held_write;
    logic [8:0] held_write_address;

    always_ff @(posedge port0_clock) begin
        held_write <= !csb0 && !web0;
        held_write_address <= addr0;
    end

    read_meets_held_write: assert property (
        @(posedge clock) disable iff (!reset_n)
        port1_enable && !csb1 && !port0_enable |-> !(held_write && held_write_address == addr1)
    );

endmodule
