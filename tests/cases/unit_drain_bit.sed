s/assign store_empty = store_count_q == 3.d0;/assign store_empty = store_count_q == 3'd1;/
