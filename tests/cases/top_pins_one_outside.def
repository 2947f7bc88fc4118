# Top pin check case: req0_header[0] stands under bank 0, outside the spine
VERSION 5.8 ;
DESIGN amu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 397008 304560 ) ;
COMPONENTS 8 ;
    - u_bank0 amu_bank + FIXED ( 2160 2160 ) FN ;
    - u_bank1 amu_bank + FIXED ( 228528 2160 ) N ;
    - u_bank2 amu_bank + FIXED ( 2160 79920 ) FN ;
    - u_bank3 amu_bank + FIXED ( 228528 79920 ) N ;
    - u_bank4 amu_bank + FIXED ( 2160 157680 ) FN ;
    - u_bank5 amu_bank + FIXED ( 228528 157680 ) N ;
    - u_bank6 amu_bank + FIXED ( 2160 235440 ) FN ;
    - u_bank7 amu_bank + FIXED ( 228528 235440 ) N ;
END COMPONENTS
PINS 7 ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -42 ) ( 9 42 )
        + FIXED ( 199953 304518 ) N ;
    - ahb_hwdata[3] + NET ahb_hwdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -42 ) ( 9 42 )
        + FIXED ( 202977 304518 ) N ;
    - fab_clk + NET fab_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 195708 42 ) N ;
    - req0_header[0] + NET req0_header[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -42 ) ( 9 42 )
        + FIXED ( 120000 42 ) N ;
    - req0_valid + NET req0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 178236 42 ) N ;
    - rsp3_ready + NET rsp3_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -42 ) ( 9 42 )
        + FIXED ( 228393 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 198540 42 ) N ;
END PINS
END DESIGN
