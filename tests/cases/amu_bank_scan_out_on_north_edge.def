VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 166320 66960 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 600 BY 1 STEP 270 0 ;
ROW ROW_1 asap7sc7p5t 2160 3240 N DO 600 BY 1 STEP 270 0 ;
COMPONENTS 2 ;
    - scan_buffer BUFx2_ASAP7_75t_L + PLACED ( 10000 2160 ) FS ;
    - clock_buffer BUFx2_ASAP7_75t_L + PLACED ( 12000 3240 ) N ;
END COMPONENTS
PINS 3 ;
    - fab_clk + NET fab_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 33480 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 34560 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 80000 66948 ) N ;
END PINS
END DESIGN
