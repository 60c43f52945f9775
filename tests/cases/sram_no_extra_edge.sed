s/extra_edge_q <= done_q || discard_end;/extra_edge_q <= 1'b0;/
