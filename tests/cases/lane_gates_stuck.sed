# bit 5 of the accumulator's write data always loads zero
/u_accumulator\.acc_din0\[5\]\$_DFFE/,/;$/s/\.D([^)]*)/.D(1'b0)/
