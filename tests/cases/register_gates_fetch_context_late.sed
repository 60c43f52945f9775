# the context gate stays shut while a request waits, and misses a pixel that enters with its grant
s/assign context_enable = pixel_valid \&\& write_pointer == 2'(e) \&\& !full;/assign context_enable = pixel_valid \&\& write_pointer == 2'(e) \&\& !full \&\& !gq_valid;/
