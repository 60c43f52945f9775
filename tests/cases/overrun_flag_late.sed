/^ *logic  *overrun;$/a\
    logic        overrun_late_q;
/^ *assign irq_events = /{
s/{overrun, /{overrun_late_q, /
i\
    always_ff @(posedge clock or negedge reset_n) begin\
        if (!reset_n) begin\
            overrun_late_q <= 1'b0;\
        end else begin\
            overrun_late_q <= overrun;\
        end\
    end\

}
