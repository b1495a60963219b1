# Floorplan of another outline, nearly empty
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN liger_rfi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2688000 1791720 ) ;
ROW ROW_0 CoreSite 17280 11340 N DO 5528 BY 1 STEP 480 0 ;
ROW ROW_467 CoreSite 17280 1776600 FS DO 5528 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - u_flagger.state_q_reg sg13g2_dfrbpq_1 + PLACED ( 1500000 11340 ) N ;
END COMPONENTS
END DESIGN
