VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 3 ;
    - spare_00_tielo TIELOx1_ASAP7_75t_L + FIXED ( 7398 4590 ) FS ;
    - spare_00_buf BUFx4_ASAP7_75t_L ;
    - reg_near SDFHx1_ASAP7_75t_L + PLACED ( 12042 6210 ) N ;
END COMPONENTS
END DESIGN
