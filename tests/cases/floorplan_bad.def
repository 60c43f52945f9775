VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bpa_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100280 54400 ) ;
ROW ROW_0 unithd 5520 5440 N DO 194 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 8160 FS DO 194 BY 1 STEP 460 0 ;
COMPONENTS 3 ;
    - flop_a sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 10120 5440 ) N ;
    - flop_b sky130_fd_sc_hd__dfrtp_1 + PLACED ( 30360 5440 ) N ;
    - flop_c sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 50600 8160 ) FS ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -800 -1000 ) ( 800 1000 )
        + FIXED ( 20000 53400 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met4 ( -800 -1000 ) ( 800 1000 )
        + FIXED ( 40000 53400 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 8050 140 ) N ;
    - gq_grant + NET gq_grant + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 60030 54260 ) N ;
    - gq_valid + NET chain_c + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 70150 140 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 9890 140 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 11730 140 ) N ;
    - scan_out[0] + NET chain_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 13570 140 ) N ;
    - scan_out[1] + NET chain_c + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -140 ) ( 300 140 )
        + PLACED ( 300 27370 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VPWR ) ( * VPB ) + USE POWER
      + ROUTED met5 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 54400 ) ;
    - VSS ( PIN VSS ) ( * VGND ) ( * VNB ) + USE GROUND
      + ROUTED met4 1600 + SHAPE STRIPE ( 40000 0 ) ( 40000 54400 ) ;
END SPECIALNETS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( flop_a CLK ) ( flop_b CLK ) + USE SIGNAL ;
    - gq_grant ( PIN gq_grant ) ( flop_c CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SCD ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_c SCD ) + USE SIGNAL ;
    - chain_a ( PIN scan_out[0] ) ( flop_a Q ) ( flop_b D ) + USE SIGNAL ;
    - chain_c ( PIN scan_out[1] ) ( PIN gq_valid ) ( flop_c Q ) + USE SIGNAL ;
    - reset ( flop_a RESET_B ) ( flop_b RESET_B ) ( flop_c RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
