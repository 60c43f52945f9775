module lane_output_monitor (
  input logic core_clk,
  input logic core_rst_n,
  input logic [1:0] scan_out,
  input logic ctl_busy,
  input logic ctl_done,
  input logic gq_valid,
  input logic [9:0] gq_bin,
  input logic gq_lo,
  input logic gq_hi,
  input logic acc_csb0,
  input logic acc_web0,
  input logic [8:0] acc_addr0,
  input logic [31:0] acc_din0,
  input logic acc_csb1,
  input logic [8:0] acc_addr1
);
  timeunit 1ns;
  timeprecision 1ps;

  bit released = 1'b0;
  int cycles = 0;
  int unknown_cycles = 0;

  initial begin
    wait (core_rst_n === 1'b0);
    wait (core_rst_n === 1'b1);
    released = 1'b1;
  end

  // every output comes from a flop, so each is settled at the falling edge
  always @(negedge core_clk)
    if (released) begin
      cycles++;
      if ($isunknown({scan_out, ctl_busy, ctl_done, gq_valid, gq_bin, gq_lo, gq_hi, acc_csb0, acc_web0, acc_addr0,
                      acc_din0, acc_csb1, acc_addr1})) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          $error("%m: unknown output at %0.3f ns: scan_out %b busy %b done %b gq %b bin %b lo %b hi %b csb0 %b web0 %b addr0 %b din0 %b csb1 %b addr1 %b",
                 $realtime, scan_out, ctl_busy, ctl_done, gq_valid, gq_bin, gq_lo, gq_hi, acc_csb0, acc_web0,
                 acc_addr0, acc_din0, acc_csb1, acc_addr1);
      end
    end

  final
    $display("unknown outputs: %m, %0d of %0d cycles after the first reset", unknown_cycles, cycles);
endmodule

bind bpa_lane lane_output_monitor output_monitor (.*);
