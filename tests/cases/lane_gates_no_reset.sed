# flop of bit 5 of the accumulator's write data without its reset
/u_accumulator\.acc_din0\[5\]\$_DFFE/,/;$/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
