s/assign port1_enable = !csb1 || !reset_n;/assign port1_enable = !csb1;/
