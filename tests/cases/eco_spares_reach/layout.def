VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reach_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - u_estimator.count_in\[0\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - spare_c01_tielo TIELOx1_ASAP7_75t_L + FIXED ( 12414 10000 ) N ;
    - spare_c01_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 12576 10000 ) N ;
    - spare_c01_or2 OR2x2_ASAP7_75t_L + FIXED ( 12900 10000 ) N ;
END COMPONENTS
NETS 3 ;
    - d0 ( u_estimator.count_in\[0\]$_SDFFE_PP0P_ D ) + USE SIGNAL ;
    - spare_c01_low ( spare_c01_tielo L ) ( spare_c01_or2 A ) ( spare_c01_or2 B ) + USE SIGNAL ;
    - spare_c01_high ( spare_c01_tiehi H ) + USE SIGNAL ;
END NETS
END DESIGN
