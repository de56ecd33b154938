VERSION 5.8 ;
DESIGN case_level ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - near_reg SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - far_reg SDFHx1_ASAP7_75t_L + PLACED ( 30000 0 ) N ;
    - spare_c01_tielo TIELOx1_ASAP7_75t_L + FIXED ( 1000 1350 ) FS ;
    - spare_c01_or2 OR2x4_ASAP7_75t_L + FIXED ( 1324 1080 ) N ;
    - revision_tie TIELOx1_ASAP7_75t_L + FIXED ( 5000 2160 ) N ;
    - revision_twin_0 TIEHIx1_ASAP7_75t_L + FIXED ( 5400 2160 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_c01_low ( spare_c01_or2 A ) ( spare_c01_or2 B ) ( spare_c01_tielo L ) + USE SIGNAL ;
    - revision_net ( reader A ) ( buffer1 A ) + USE SIGNAL ;
END NETS
END DESIGN
