# rl_data[0] one met2 track (0.46 um) east
/^  PIN rl_data\[0\]$/,/^  END rl_data\[0\]$/s/RECT  1135\.44 2189\.115 1135\.58 2189\.6 ;/RECT  1135.9 2189.115 1136.04 2189.6 ;/
