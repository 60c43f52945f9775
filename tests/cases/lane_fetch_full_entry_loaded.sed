# entry 1's context gate also opens while the buffer is full, when entry 1 may hold the oldest pixel
s/assign context_enable = pixel_valid \&\& write_pointer == 2'(e) \&\& !full;/assign context_enable = pixel_valid \&\& write_pointer == 2'(e) \&\& (e == 1 || !full);/
