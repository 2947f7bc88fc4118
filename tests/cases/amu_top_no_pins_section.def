VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 397008 375840 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1400 BY 1 STEP 270 0 ;
ROW ROW_1 asap7sc7p5t 2160 3240 N DO 1400 BY 1 STEP 270 0 ;
COMPONENTS 10 ;
    - u_bank0 amu_bank + FIXED ( 2160 51840 ) FN ;
    - u_bank1 amu_bank + FIXED ( 228528 51840 ) N ;
    - u_bank2 amu_bank + FIXED ( 2160 129600 ) FN ;
    - u_bank3 amu_bank + FIXED ( 228528 129600 ) N ;
    - u_bank4 amu_bank + FIXED ( 2160 207360 ) FN ;
    - u_bank5 amu_bank + FIXED ( 228528 207360 ) N ;
    - u_bank6 amu_bank + FIXED ( 2160 285120 ) FN ;
    - u_bank7 amu_bank + FIXED ( 228528 285120 ) N ;
    - port_buffer BUFx2_ASAP7_75t_L + PLACED ( 190000 2160 ) FS ;
    - ahb_buffer BUFx2_ASAP7_75t_R + PLACED ( 190000 3240 ) N ;
END COMPONENTS
END DESIGN
