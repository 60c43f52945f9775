module sram_clock_probe (
  input logic clock,
  input logic reset_n,
  input logic extra_edge,
  input logic csb0,
  input logic csb1,
  input logic port0_gate_clock,
  input logic port1_gate_clock,
  input logic port0_pin_clock,
  input logic port1_pin_clock
);

  timeunit 1ns;
  timeprecision 1ps;

  longint cycles = 0;
  longint gate_edges [2] = '{0, 0};
  longint pin_edges [2] = '{0, 0};
  longint accesses [2] = '{0, 0};
  longint extra [2] = '{0, 0};
  longint reset [2] = '{0, 0};

  // each edge of the core clock is put down to the first reason that a gate has to pass it
  always @(posedge clock) begin
    logic [1:0] csb;
    csb = {csb1, csb0};
    cycles++;
    for (int p = 0; p < 2; p++) begin
      if (csb[p] === 1'b0)
        accesses[p]++;
      else if (p == 0 && extra_edge === 1'b1)
        extra[p]++;
      else if (reset_n !== 1'b1)
        reset[p]++;
    end
  end

  always @(posedge port0_gate_clock) gate_edges[0]++;
  always @(posedge port1_gate_clock) gate_edges[1]++;
  always @(posedge port0_pin_clock) pin_edges[0]++;
  always @(posedge port1_pin_clock) pin_edges[1]++;

  final begin
    for (int p = 0; p < 2; p++)
      $display("sram probe: %m port %0d cycles %0d gate edges %0d pin edges %0d accesses %0d extra %0d reset %0d",
               p, cycles, gate_edges[p], pin_edges[p], accesses[p], extra[p], reset[p]);
  end

endmodule

// the gates and the macro are found by their instance names
bind bpa_sram sram_clock_probe clock_probe (
  .clock            (clock),
  .reset_n          (reset_n),
  .extra_edge       (extra_edge),
  .csb0             (csb0),
  .csb1             (csb1),
  .port0_gate_clock (u_port0_gate.gated_clock),
  .port1_gate_clock (u_port1_gate.gated_clock),
  .port0_pin_clock  (u_macro.clk0),
  .port1_pin_clock  (u_macro.clk1)
);
