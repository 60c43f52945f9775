# the conflicting set at 1.25 bins a pixel, from pointer 2, one cycle longer
s/^GEOMETRY name=conflict_d125_e125 pointer=2 cycles=526$/GEOMETRY name=conflict_d125_e125 pointer=2 cycles=527/
