VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN buyo_cfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
TRACKS X 16 DO 1560 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
    - tap_south TAPCELL_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - tap_north TAPCELL_ASAP7_75t_L + PLACED ( 97500 97570 ) N ;
    - u_rf.word_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 50004 50040 ) N ;
    - u_pkt.stage SDFHx1_ASAP7_75t_L + PLACED ( 60000 50040 ) N ;
END COMPONENTS
PINS 2 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100000 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -12 -12 ) ( 12 12 )
        + PLACED ( 50000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 208 2160 ) ( 208 97840 ) ;
END SPECIALNETS
NETS 2 ;
    - in_valid ( PIN in_valid ) ( u_rf.word_0 D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_pkt.stage SI ) + USE SIGNAL ;
END NETS
END DESIGN
