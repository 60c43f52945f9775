s/^\( *assign overrun = pulse_active && \)!pulse_start && /\1/
