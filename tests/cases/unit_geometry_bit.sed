s/3'd1: operand_q <= slope_q;/3'd1: operand_q <= slope_q ^ 32'd1;/
