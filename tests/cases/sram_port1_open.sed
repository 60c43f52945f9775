s/^module bpa_sram (/module bpa_sram_port1_open (/
s/assign port1_enable = .*;/assign port1_enable = 1'b1;/
