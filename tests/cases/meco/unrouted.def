VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 3 ;
    - driver sky130_fd_sc_hd__buf_2 + PLACED ( 10000 10880 ) N ;
    - load sky130_fd_sc_hd__buf_2 + PLACED ( 60000 10880 ) N ;
    - spare_00_00_inv sky130_fd_sc_hd__inv_2 + PLACED ( 30000 10880 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
FILLS 3 ;
    - LAYER met2 RECT ( 30000 20000 ) ( 32000 22000 ) ;
    - LAYER met2 RECT ( 80000 80000 ) ( 82000 82000 ) ;
    - LAYER met4 RECT ( 30000 20000 ) ( 32000 22000 ) ;
END FILLS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 3 ;
    - kept ( driver A ) ( load A ) + USE SIGNAL
      + ROUTED met2 ( 10230 11050 ) ( * 50000 )
      NEW met2 ( 10230 50000 ) ( 60230 * ) ;
    - tapped ( driver X ) ( load X ) ( spare_00_00_inv A ) + USE SIGNAL
      + ROUTED met4 ( 11000 12000 ) ( * 40000 )
      NEW met3 ( 11000 40000 ) M3M4_PR
      NEW met3 ( 11000 40000 ) ( 61000 * ) ;
    - meco_new ( spare_00_00_inv Y ) + USE SIGNAL ;
END NETS
END DESIGN
