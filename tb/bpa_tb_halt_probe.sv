module bpa_tb_halt_probe (
  input logic        clock,
  input logic        reset_n,
  input logic [9:0]  request_index,
  input logic        request_write,
  input logic [31:0] request_wdata,
  input logic        acknowledge,
  input logic        run,
  input logic        line_error,
  input logic        irq
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [9:0] CTRL_INDEX = 10'd1;
  localparam logic [9:0] IRQ_STATUS_INDEX = 10'd3;
  localparam int HISTORY = 64;
  // line errors are judged this many edges late, once every write that the core took at their edge is known
  localparam int EVENT_DELAY = 40;

  // edge n is the n-th rising edge of clock since the last reset; a sample at edge n sees the outputs of edge
  // n - 1 and the inputs that the registers take at edge n
  longint edge_count = 0;
  logic run_after [HISTORY];
  logic irq_after [HISTORY];
  bit event_at [HISTORY];
  real edge_ns [HISTORY];
  logic line_error_before = 1'b0;
  logic acknowledge_before = 1'b0;

  // writes of CTRL by the edge of their acknowledge, which follows the edge that took them by a fixed lag; the
  // writes of RUN = 1 with HALT_ON_ERROR = 0 measure it, since those set RUN at their own edge whatever the flags
  int lag = -1;
  int calibrations = 0;
  longint write_acknowledged [$];
  logic [1:0] write_value [$];
  bit halt = 1'b0;

  // clears of LINE_ERROR by the edge of their acknowledge
  longint clear_acknowledged [$];

  // coincident writes by HALT_ON_ERROR ahead of the write and the value written
  int coincident [2][4];
  int coincident_clears = 0;
  int events_judged = 0;

  function automatic int slot(longint edge_number);
    return int'(edge_number % HISTORY);
  endfunction

  function automatic void report(string message);
    $error("%0.3f ns: halt probe: %s", $realtime / 1ns, message);
  endfunction

  // the edge at which run last rose in the window that ends at edge last, or -1
  function automatic longint run_rise(longint last, int window);
    for (longint e = last; e > last - window && e > 1; e--)
      if (run_after[slot(e)] === 1'b1 && run_after[slot(e - 1)] === 1'b0)
        return e;
    return -1;
  endfunction

  function automatic void learn_write(longint acknowledged, logic [1:0] value);
    longint rise;
    rise = run_rise(acknowledged, 24);
    if (value == 2'b01 && rise >= 0 && acknowledged > 24 && run_after[slot(acknowledged - 24)] === 1'b0) begin
      calibrations++;
      if (lag < 0)
        lag = int'(acknowledged - rise);
      else if (acknowledged - rise != lag)
        report($sformatf("a write of RUN = 1 acknowledged %0d edges after RUN rose, not %0d", acknowledged - rise, lag));
    end
    write_acknowledged.push_back(acknowledged);
    write_value.push_back(value);
  endfunction

  // HALT_ON_ERROR after edge e, and the write that the core took at e, if any
  function automatic void halt_at(longint e, output bit next, output bit previous, output bit written,
                                  output logic [1:0] value);
    written = 1'b0;
    value = 2'b00;
    while (write_acknowledged.size() > 0 && write_acknowledged[0] - lag < e) begin
      halt = write_value[0][1];
      void'(write_acknowledged.pop_front());
      void'(write_value.pop_front());
    end
    previous = halt;
    if (write_acknowledged.size() > 0 && write_acknowledged[0] - lag == e) begin
      written = 1'b1;
      value = write_value[0];
      halt = value[1];
      void'(write_acknowledged.pop_front());
      void'(write_value.pop_front());
    end
    next = halt;
  endfunction

  // whether a clear of LINE_ERROR was taken at edge e
  function automatic bit clear_at(longint e);
    while (clear_acknowledged.size() > 0 && clear_acknowledged[0] - lag < e)
      void'(clear_acknowledged.pop_front());
    return clear_acknowledged.size() > 0 && clear_acknowledged[0] - lag == e;
  endfunction

  always @(posedge clock or negedge reset_n) begin
    bit next;
    bit previous;
    bit written;
    logic [1:0] value;
    longint e;
    if (!reset_n) begin
      edge_count = 0;
      write_acknowledged.delete();
      clear_acknowledged.delete();
      write_value.delete();
      halt = 1'b0;
      line_error_before = 1'b0;
      acknowledge_before = 1'b0;
      foreach (run_after[i]) begin
        run_after[i] = 1'bx;
        irq_after[i] = 1'bx;
        event_at[i] = 1'b0;
      end
    end else begin
      edge_count++;
      edge_ns[slot(edge_count)] = $realtime / 1ns;
      run_after[slot(edge_count - 1)] = run;
      irq_after[slot(edge_count - 1)] = irq;
      event_at[slot(edge_count)] = line_error === 1'b1 && line_error_before !== 1'b1;
      line_error_before = line_error;

      if (acknowledge === 1'b1 && acknowledge_before !== 1'b1 && request_write === 1'b1 && request_index == CTRL_INDEX)
        learn_write(edge_count - 1, request_wdata[1:0]);
      if (acknowledge === 1'b1 && acknowledge_before !== 1'b1 && request_write === 1'b1
          && request_index == IRQ_STATUS_INDEX && request_wdata[1] === 1'b1)
        clear_acknowledged.push_back(edge_count - 1);
      acknowledge_before = acknowledge;

      // a line error with HALT_ON_ERROR set after its edge clears RUN at that edge; a write of RUN = 1 with
      // HALT_ON_ERROR = 0 in that cycle sets it
      e = edge_count - EVENT_DELAY;
      if (lag >= 0 && e > 1 && event_at[slot(e)]) begin
        halt_at(e, next, previous, written, value);
        events_judged++;
        if (written) begin
          coincident[previous][value]++;
          $display("halt probe: CTRL write of %0d with HALT_ON_ERROR at %0d, taken at the edge of a line error, %0.1f ns",
                   value, previous, edge_ns[slot(e)]);
        end
        if (next && run_after[slot(e)] !== 1'b0)
          report($sformatf("RUN %b after the edge of a line error with HALT_ON_ERROR set, %0d edges ago", run_after[slot(e)],
                           EVENT_DELAY));
        if (written && !value[1] && value[0] && run_after[slot(e)] !== 1'b1)
          report($sformatf("RUN %b after a write of RUN = 1 with HALT_ON_ERROR = 0 at the edge of a line error",
                           run_after[slot(e)]));

        // a clear in the cycle of the event leaves the flag set, so an enabled flag keeps the request high
        if (clear_at(e) && irq_after[slot(e - 1)] === 1'b1) begin
          coincident_clears++;
          $display("halt probe: clear of LINE_ERROR taken at the edge of a line error, %0.1f ns", edge_ns[slot(e)]);
          for (int k = 0; k < 4; k++)
            if (irq_after[slot(e + k)] !== 1'b1)
              report($sformatf("interrupt request %b %0d edges after a clear of LINE_ERROR in the cycle of a line error",
                               irq_after[slot(e + k)], k));
        end
      end else if (lag >= 0 && e > 1) begin
        halt_at(e, next, previous, written, value);
        void'(clear_at(e));
      end
    end
  end

  final begin
    $display("halt probe: %0d CTRL writes measured the acknowledge at %0d edges after the write, %0d line errors judged",
             calibrations, lag, events_judged);
    $display("halt probe: clears of LINE_ERROR at the edge of a line error: %0d", coincident_clears);
    for (int b = 0; b < 2; b++)
      for (int v = 0; v < 4; v++)
        $display("halt probe: writes of %0d with HALT_ON_ERROR at %0d, at the edge of a line error: %0d", v, b,
                 coincident[b][v]);
  end

endmodule

bind bpa_registers bpa_tb_halt_probe halt_probe (.*);
