# every entry's context gate opens for each pixel offered, occupied entries included
s/assign context_enable = pixel_valid \&\& write_pointer == 2'(e) \&\& !full;/assign context_enable = pixel_valid \&\& !full;/
