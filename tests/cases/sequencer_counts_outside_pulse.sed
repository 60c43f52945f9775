# pulse-length counter counts in every state, not only in a pulse
s/end else if (state_q == PULSE) begin/end else if (1'b1) begin/
