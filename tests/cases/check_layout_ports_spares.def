# Far port register and broken spares for the layout check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN karst_roi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1000000 ) ;
ROW ROW_0 unithd 20240 21760 FS DO 4300 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 20240 497760 N DO 4300 BY 1 STEP 460 0 ;
COMPONENTS 9 ;
    - input1 sky130_fd_sc_hd__buf_2 + PLACED ( 21160 497760 ) N ;
    - u_track_in.valid_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1021160 497760 ) N ;
    - u_hit_writer.valid_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1000000 21760 ) N ;
    - u_roi_out.valid_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1900000 497760 ) N ;
    - u_track_out.valid_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1500000 21760 ) N ;
    - u_axi_regs.valid_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1200000 21760 ) N ;
    - spare_00_00_tie sky130_fd_sc_hd__conb_1 + PLACED ( 100280 21760 ) FS ;
    - spare_00_00_inv sky130_fd_sc_hd__inv_2 + PLACED ( 102120 21760 ) FS ;
    - _100_ sky130_fd_sc_hd__nand2_1 + PLACED ( 1800000 21760 ) FS ;
END COMPONENTS
PINS 5 ;
    - trk_valid + NET trk_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -1000 -140 ) ( 1000 140 ) + PLACED ( 1000 500000 ) E ;
    - hit_valid + NET hit_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + PLACED ( 1000000 999000 ) S ;
    - roi_ready + NET roi_ready + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -1000 -140 ) ( 1000 140 ) + PLACED ( 1999000 500000 ) W ;
    - ref_ready + NET ref_ready + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + PLACED ( 1500000 1000 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + PLACED ( 1200000 1000 ) N ;
END PINS
NETS 8 ;
    - trk_valid ( PIN trk_valid ) ( input1 A ) + USE SIGNAL ;
    - trk_valid_buffered ( input1 X ) ( u_track_in.valid_reg D ) + USE SIGNAL ;
    - hit_valid ( PIN hit_valid ) ( u_hit_writer.valid_reg D ) + USE SIGNAL ;
    - roi_ready ( PIN roi_ready ) ( u_roi_out.valid_reg D ) + USE SIGNAL ;
    - ref_ready ( PIN ref_ready ) ( u_track_out.valid_reg D ) + USE SIGNAL ;
    - s_axi_awvalid ( PIN s_axi_awvalid ) ( u_axi_regs.valid_reg D ) + USE SIGNAL ;
    - spare_00_00_low ( spare_00_00_tie LO ) ( spare_00_00_inv A ) + USE SIGNAL ;
    - spare_wired ( spare_00_00_inv Y ) ( _100_ A ) + USE SIGNAL ;
END NETS
END DESIGN
