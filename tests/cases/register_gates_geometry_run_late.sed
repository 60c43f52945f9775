# a run starts at its spare slot, so the first products are sent before the operands reach them
/^ *INIT: begin$/,/^ *end$/s/slot_q <= 3'd0;/slot_q <= 3'd3;/
