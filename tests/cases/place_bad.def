VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN place_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 500000 ) ;
ROW ROW_0 unithd 5520 5440 N DO 1700 BY 1 STEP 460 0 ;
COMPONENTS 3 ;
    - u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + PLACED ( 200003 200000 ) N ;
    - u_flop sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 10120 5440 ) N ;
    - u_buffer sky130_fd_sc_hd__buf_1 + PLACED ( 30360 5440 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met4 ( -800 -1000 ) ( 800 1000 )
        + FIXED ( 20000 499000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met4 ( -800 -1000 ) ( 800 1000 )
        + FIXED ( 40000 499000 ) N ;
    - clock + NET clock + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 8050 140 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 70150 140 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( u_flop VPWR ) ( u_flop VPB ) + USE POWER
      + ROUTED met4 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 500000 ) ;
    - VSS ( PIN VSS ) ( u_flop VGND ) ( u_flop VNB ) + USE GROUND
      + ROUTED met4 1600 + SHAPE STRIPE ( 40000 0 ) ( 40000 500000 ) ;
END SPECIALNETS
NETS 3 ;
    - clock ( PIN clock ) ( u_flop CLK ) ( u_sram clk0 ) ( u_sram clk1 ) + USE SIGNAL ;
    - flop_q ( u_flop Q ) ( u_buffer A ) ( u_flop D ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( u_buffer X ) + USE SIGNAL ;
END NETS
END DESIGN
