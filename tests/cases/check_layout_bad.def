# Bad floorplan for the layout check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN karst_roi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2527240 1819680 ) ;
ROW ROW_0 unithd 20240 21760 FS DO 5406 BY 1 STEP 460 0 ;
ROW ROW_652 unithd 20240 1795200 N DO 5406 BY 1 STEP 460 0 ;
ROW ROW_300 unithd 20240 837760 FS DO 5406 BY 1 STEP 460 0 ;
COMPONENTS 10 ;
    - u_bank_0.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 220340 1197200 ) N ;
    - u_bank_1.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 220340 224300 ) N ;
    - u_bank_2.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 760120 1197200 ) FS ;
    - u_bank_3.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 760120 224300 ) N ;
    - u_bank_4.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1299900 1197200 ) FS ;
    - u_bank_5.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1299900 224300 ) N ;
    - u_bank_6.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1839680 1197200 ) FS ;
    - u_bank_7.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1839680 224300 ) N ;
    - u_core_reset_sync.stage1_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 100000 100000 ) N ;
    - u_track_in.valid_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 120000 100000 ) N ;
END COMPONENTS
PINS 4 ;
    - trk_valid + NET trk_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + PLACED ( 500000 1818680 ) S ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + PLACED ( 600000 1000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + PLACED ( 700000 1000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met4 ( -140 -1000 ) ( 140 1000 ) + PLACED ( 800000 1000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_core_reset_sync.stage1_reg CLK ) ( u_track_in.valid_reg CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_track_in.valid_reg SCD ) + USE SIGNAL ;
    - n1 ( u_track_in.valid_reg Q ) ( u_core_reset_sync.stage1_reg SCD ) + USE SIGNAL ;
    - n2 ( u_core_reset_sync.stage1_reg Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - trk_valid ( PIN trk_valid ) + USE SIGNAL ;
END NETS
END DESIGN
