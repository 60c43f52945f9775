# each bank's capture gate opens a cycle early, in the cycle of the grant instead of that of the read
s/bank_read_q <= ~bank_csb_q;/bank_read_q <= bank_read_next;/
