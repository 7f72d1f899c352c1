VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN karst_roi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 760000 680000 ) ;
ROW ROW_0 unithd 20240 21760 N DO 1565 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 20240 24480 FS DO 1565 BY 1 STEP 460 0 ;
TRACKS X 460 DO 826 STEP 920 LAYER met4 ;
TRACKS Y 1700 DO 200 STEP 3400 LAYER met5 ;
VIAS 1 ;
    - via5_6_1600_3200_2_1_1600_1600 + VIARULE M4M5_PR + CUTSIZE 800 800  + LAYERS met4 via4 met5  + CUTSPACING 800 800  + ENCLOSURE 400 190 310 400  + ROWCOL 2 1  ;
END VIAS
COMPONENTS 16 ;
    - DECAP_0_1 sky130_fd_sc_hd__decap_4 + SOURCE DIST + PLACED ( 20700 21760 ) N ;
    - DECAP_0_5 sky130_fd_sc_hd__fill_1 + SOURCE DIST + PLACED ( 22540 21760 ) N ;
    - DECAP_1_1 sky130_fd_sc_hd__decap_3 + SOURCE DIST + PLACED ( 20700 24480 ) FS ;
    - TAP_TAPCELL_ROW_0_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + PLACED ( 20240 21760 ) N ;
    - TAP_TAPCELL_ROW_1_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + PLACED ( 20240 24480 ) FS ;
    - _101_ sky130_fd_sc_hd__nand2_1 + PLACED ( 51980 21760 ) N ;
    - _102_ sky130_fd_sc_hd__o21ai_0 + PLACED ( 22080 24480 ) FS ;
    - _103_ sky130_fd_sc_hd__a22o_1 + PLACED ( 23920 24480 ) FS ;
    - clkbuf_leaf_0_clk sky130_fd_sc_hd__clkbuf_4 + SOURCE TIMING + PLACED ( 27140 24480 ) FS ;
    - hold1 sky130_fd_sc_hd__clkbuf_1 + SOURCE TIMING + PLACED ( 29900 24480 ) FS ;
    - rebuffer1 sky130_fd_sc_hd__buf_2 + SOURCE TIMING + PLACED ( 31280 24480 ) FS ;
    - u_bank_0.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 220340 224300 ) N ;
    - u_roi_out.data_q\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 32660 21760 ) N ;
    - u_roi_out.data_q\[1\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 42320 21760 ) N ;
    - u_roi_out.valid_q$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 23000 21760 ) N ;
    - spare_00_00_inv sky130_fd_sc_hd__inv_2 + PLACED ( 60260 21760 ) N ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -370000 -2500 ) ( 370000 2500 )
        + FIXED ( 380000 672000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -370000 -2500 ) ( 370000 2500 )
        + FIXED ( 380000 665000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 242 )
        + PLACED ( 380030 242 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VPWR ) ( * VPB ) ( * vccd1 ) + USE POWER
      + ROUTED met4 1600 + SHAPE STRIPE ( 100000 21760 ) ( 100000 672000 )
      NEW met5 5000 + SHAPE RING ( 10000 672000 ) ( 750000 672000 )
      NEW met4 0 + SHAPE STRIPE ( 100000 672000 ) via5_6_1600_3200_2_1_1600_1600
      NEW met1 480 + SHAPE FOLLOWPIN ( 20240 24480 ) ( 740000 24480 ) ;
    - VSS ( PIN VSS ) ( * VGND ) ( * VNB ) ( * vssd1 ) + USE GROUND
      + ROUTED met4 1600 + SHAPE STRIPE ( 110000 21760 ) ( 110000 665000 )
      NEW met5 5000 + SHAPE RING ( 10000 665000 ) ( 750000 665000 )
      NEW met4 0 + SHAPE STRIPE ( 110000 665000 ) via5_6_1600_3200_2_1_1600_1600
      NEW met1 480 + SHAPE FOLLOWPIN ( 20240 21760 ) ( 740000 21760 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 20240 27200 ) ( * 27200 ) ;
END SPECIALNETS
NETS 2 ;
    - clk ( PIN clk ) ( clkbuf_leaf_0_clk A ) + USE CLOCK ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk X ) ( u_roi_out.valid_q$_DFF_P_ CLK ) ( u_roi_out.data_q\[0\]$_DFF_P_ CLK )
      ( u_roi_out.data_q\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
