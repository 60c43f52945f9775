module bpa_tb_apb_monitor (
  input logic apb_clk,
  input logic apb_rst_n,
  input logic core_rst_n,
  input logic enable,
  input logic psel,
  input logic penable,
  input logic [31:0] prdata,
  input logic pready,
  input logic pslverr,
  input logic irq,
  output int errors
);

  timeunit 1ns;
  timeprecision 1ps;

  int cycles = 0;
  // samples since core_rst_n was last seen low; the core's reset flag releases four apb_clk cycles
  // after core_rst_n, so an access refused in that time can end early
  int since_core_reset = 1000;
  logic ready_before = 1'b0;
  int edges_since_apb_reset = 1000;

  initial errors = 0;

  function automatic void report(string message);
    errors++;
    $error("%0.3f ns: apb: %s", $realtime / 1ns, message);
  endfunction

  always @(posedge apb_clk or negedge apb_rst_n)
    if (!apb_rst_n)
      edges_since_apb_reset = 0;
    else if (edges_since_apb_reset < 1000)
      edges_since_apb_reset++;

  // sampled a quarter period before the rising edge, where inputs and outputs are both settled
  always @(negedge apb_clk) begin
    #10ns;
    if (psel && !penable)
      cycles = 1;
    else if (psel && penable)
      cycles++;
    else
      cycles = 0;
    if (core_rst_n !== 1'b1)
      since_core_reset = 0;
    else if (since_core_reset < 1000)
      since_core_reset++;

    if (enable) begin
      if (!apb_rst_n) begin
        if (pready !== 1'b0)
          report("apb_pready not low in APB reset");
        if (irq !== 1'b0)
          report("apb_irq not low in APB reset");
      end else begin
        if ($isunknown(pready) || $isunknown(irq))
          report("apb_pready or apb_irq unknown");
        if (pready === 1'b0 && prdata !== 32'h0)
          report($sformatf("apb_prdata %h without apb_pready", prdata));
        if (pready === 1'b1 && !(psel && penable))
          report("apb_pready outside an access phase");
        if (irq !== 1'b0 && edges_since_apb_reset <= 4)
          report($sformatf("apb_irq high after %0d apb_clk edges out of the APB reset", edges_since_apb_reset));
        if (pready === 1'b1 && ready_before === 1'b1)
          report("apb_pready high in two cycles running");
        if (pready === 1'b1 && $isunknown(pslverr))
          report("apb_pslverr unknown with apb_pready");
        // only an access that the core's reset refused may end in fewer than five cycles
        if (pready === 1'b1 && cycles < 5 && !(pslverr === 1'b1 && since_core_reset <= cycles + 6))
          report($sformatf("access ended after %0d cycles, fewer than five, %0s", cycles,
                           pslverr === 1'b1 ? "with apb_pslverr but no core reset near it" : "without apb_pslverr"));
      end
    end

    ready_before = pready === 1'b1;
  end

endmodule
