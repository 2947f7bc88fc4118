VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 13 ;
    - chain0_flop1 SDFHx1_ASAP7_75t_L ;
    - chain0_flop2 SDFHx1_ASAP7_75t_L ;
    - chain0_flop3 SDFHx1_ASAP7_75t_L ;
    - chain1_flop1 SDFHx1_ASAP7_75t_L ;
    - chain1_flop2 SDFHx1_ASAP7_75t_L ;
    - chain1_flop3 SDFHx1_ASAP7_75t_L ;
    - chain2_flop1 SDFHx1_ASAP7_75t_L ;
    - chain2_flop2 SDFHx1_ASAP7_75t_L ;
    - chain2_flop3 SDFHx1_ASAP7_75t_L ;
    - chain3_flop1 SDFHx1_ASAP7_75t_L ;
    - chain3_flop2 SDFHx1_ASAP7_75t_L ;
    - chain3_flop3 SDFHx1_ASAP7_75t_L ;
    - tie TIELOx1_ASAP7_75t_L ;
END COMPONENTS
PINS 10 ;
    - fab_clk + NET fab_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET chain0_q3 + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET chain1_q3 + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET chain2_q3 + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET chain3_q3 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 19 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop1 SI ) ;
    - fab_clk ( chain0_flop1 CLK ) ( chain0_flop2 CLK ) ( chain0_flop3 CLK ) ( chain1_flop1 CLK ) ( chain1_flop2 CLK ) ( chain1_flop3 CLK ) ( chain2_flop1 CLK ) ( chain2_flop2 CLK ) ( chain2_flop3 CLK ) ( chain3_flop1 CLK ) ( chain3_flop2 CLK ) ( chain3_flop3 CLK ) ( PIN fab_clk ) ;
    - scan_en ( chain0_flop1 SE ) ( chain0_flop2 SE ) ( chain0_flop3 SE ) ( chain1_flop1 SE ) ( chain1_flop2 SE ) ( chain1_flop3 SE ) ( chain2_flop1 SE ) ( chain2_flop2 SE ) ( chain2_flop3 SE ) ( chain3_flop1 SE ) ( chain3_flop2 SE ) ( chain3_flop3 SE ) ( PIN scan_en ) ;
    - tie_low ( chain0_flop1 D ) ( chain0_flop2 D ) ( chain0_flop3 D ) ( chain1_flop1 D ) ( chain1_flop2 D ) ( chain1_flop3 D ) ( chain2_flop1 D ) ( chain2_flop2 D ) ( chain2_flop3 D ) ( chain3_flop1 D ) ( chain3_flop2 D ) ( chain3_flop3 D ) ( tie L ) ;
    - chain0_q1 ( chain0_flop1 QN ) ( chain0_flop2 SI ) ;
    - chain0_q2 ( chain0_flop2 QN ) ( chain0_flop3 SI ) ;
    - chain0_q3 ( chain0_flop3 QN ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop1 SI ) ;
    - chain1_q1 ( chain1_flop1 QN ) ( chain1_flop2 SI ) ;
    - chain1_q2 ( chain1_flop2 QN ) ( chain1_flop3 SI ) ;
    - chain1_q3 ( chain1_flop3 QN ) ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop1 SI ) ( chain2_flop2 SI ) ;
    - chain2_q1 ( chain2_flop1 QN ) ;
    - chain2_q2 ( chain2_flop2 QN ) ( chain2_flop3 SI ) ;
    - chain2_q3 ( chain2_flop3 QN ) ( PIN scan_out[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop1 SI ) ;
    - chain3_q1 ( chain3_flop1 QN ) ( chain3_flop2 SI ) ;
    - chain3_q2 ( chain3_flop2 QN ) ( chain3_flop3 SI ) ;
    - chain3_q3 ( chain3_flop3 QN ) ( PIN scan_out[3] ) ;
END NETS
END DESIGN
