# interrupt flop without its reset value
s/irq_q <= 1'b0;/irq_q <= irq_q;/
