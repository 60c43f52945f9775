# entry 1's context gate opens without pixel_valid, as sign-off's control mutant does to lane 1
s/assign context_enable = pixel_valid \&\& write_pointer == 2'(e) \&\& !full;/assign context_enable = (e == 1 || pixel_valid) \&\& write_pointer == 2'(e) \&\& !full;/
