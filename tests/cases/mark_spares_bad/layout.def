VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_marks_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - count_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - count_next OR2x2_ASAP7_75t_L + PLACED ( 12000 10000 ) N ;
    - revision_twin_0 TIEHIx1_ASAP7_75t_L + FIXED ( 14000 10000 ) N ;
END COMPONENTS
NETS 2 ;
    - count_d ( count_next Y ) ( count_reg D ) + USE SIGNAL
      + ROUTED M2 ( 10500 10135 ) ( 12300 * )
      NEW M1 ( 12300 10135 ) VIA12 ;
    - revision_twin_0_out ( revision_twin_0 H ) + USE SIGNAL ;
END NETS
END DESIGN
