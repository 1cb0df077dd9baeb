VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3077860 2053600 ) ;
ROW ROW_0 unithd 5520 5440 N DO 6667 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 2045440 FS DO 6667 BY 1 STEP 460 0 ;
COMPONENTS 9 ;
    - u_bbank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 45080 1509360 ) FS ;
    - u_bbank1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 813280 1509360 ) N ;
    - u_bbank2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1550000 1509360 ) FS ;
    - u_bbank3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2349680 1509360 ) FS ;
    - u_xbank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 45080 129360 ) N ;
    - u_xbank1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 813280 129360 ) N ;
    - u_xbank2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1581480 129360 ) N ;
    - u_xbank3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2349680 129360 ) N ;
    - u_pt.rank1_q\[0\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 400000 1000000 ) N ;
END COMPONENTS
PINS 4 ;
    - pt_in[0] + NET pt_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 919700 ) N ;
    - pt_out[0] + NET pt_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 1500000 2053355 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1200000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -400 -150 ) ( 400 150 )
        + FIXED ( 1540000 2053355 ) N ;
END PINS
NETS 3 ;
    - pt_in[0] ( PIN pt_in[0] ) ( u_pt.rank1_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_pt.rank1_q\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - pt_out[0] ( PIN pt_out[0] ) ( u_pt.rank1_q\[0\]$_DFF_P_ Q ) + USE SIGNAL ;
END NETS
END DESIGN
