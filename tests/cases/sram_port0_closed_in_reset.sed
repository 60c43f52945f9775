s/assign port0_enable = !csb0 || extra_edge || !reset_n;/assign port0_enable = !csb0 || extra_edge;/
