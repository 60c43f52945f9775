s/^module bpa_sram (/module bpa_sram_port0_open (/
s/assign port0_enable = .*;/assign port0_enable = 1'b1;/
