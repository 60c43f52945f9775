# acc_addr0[0] one met2 track (0.46 um) east
/^  PIN acc_addr0\[0\]$/,/^  END acc_addr0\[0\]$/s/RECT  132\.64 0 132\.78 0\.485 ;/RECT  133.1 0 133.24 0.485 ;/
