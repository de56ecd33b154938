VERSION 5.8 ;
DESIGN case_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
END DESIGN
