VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 74304 91800 ) ;
ROW ROW_0 asap7sc7p5t 864 1080 N DO 1336 BY 1 STEP 54 0 ;
ROW ROW_330 asap7sc7p5t 864 90180 FS DO 1336 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - sram_0 fakeram7_256x32 + FIRM ( 40000 25000 ) N ;
    - sram_1 fakeram7_256x32 + FIRM ( 52000 25000 ) FN ;
    - sram_2 fakeram7_256x32 + FIRM ( 64648 25000 ) N ;
    - gap_buffer BUFx2_ASAP7_75t_L + PLACED ( 35000 30000 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - scan_flop SDFHx1_ASAP7_75t_L + PLACED ( 12000 10000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 50000 ) N ;
    - lnk_valid + NET lnk_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 20000 91716 ) N ;
    - imp_valid + NET imp_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( -12 0 ) ( 12 84 ) + PLACED ( 20000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 60000 ) N ;
END PINS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( plain_flop CLK ) ( scan_flop CLK ) + USE SIGNAL ;
    - lnk_valid ( PIN lnk_valid ) ( plain_flop D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_flop SI ) + USE SIGNAL ;
    - imp_valid ( PIN imp_valid ) ( scan_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
