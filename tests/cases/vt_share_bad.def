# Placed cells with an SLVT share just over the cap, and a tap that counts on
# neither side, for the SLVT check's own test
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 11 ;
    - fast_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - fast_1 INVx2_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - fast_2 BUFx4_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - slow_0 NAND2xp5_ASAP7_75t_L + PLACED ( 1000 2160 ) FS ;
    - slow_1 INVx2_ASAP7_75t_L + PLACED ( 2000 2160 ) FS ;
    - slow_2 BUFx4_ASAP7_75t_L + PLACED ( 3000 2160 ) FS ;
    - slow_3 NOR2xp33_ASAP7_75t_L + PLACED ( 4000 2160 ) FS ;
    - slow_4 AND2x2_ASAP7_75t_L + PLACED ( 5000 2160 ) FS ;
    - slow_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 3240 ) N ;
    - slow_6 SDFHx1_ASAP7_75t_L + PLACED ( 3000 3240 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
