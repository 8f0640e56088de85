VERSION 5.8 ;
DESIGN atl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3100320 2079000 ) ;
COMPONENTS 1 ;
    - u_intake.valid_q$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1200000 1500000 ) N + SPIN 3 ;
END COMPONENTS
END DESIGN
