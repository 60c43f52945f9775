s/ ( spare_south_0_4_nand0 A )//
s/ ( spare_south_0_4_nor0 A )//
/^    - u_geometry\.range_curve_q\\\[14\\\] /s/ + USE SIGNAL$/ ( spare_south_0_4_nand0 A ) ( spare_south_0_4_nor0 A ) + USE SIGNAL/
