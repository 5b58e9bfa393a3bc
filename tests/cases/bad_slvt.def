# ----------------------------------------------------------------------------
# bad_slvt.def  Two of five cells SLVT, over the limit
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_slvt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1080 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1350 FS DO 185 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_lvt0 INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_lvt1 NAND2xp33_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_lvt2 BUFx2_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u_slvt0 INVx1_ASAP7_75t_SL + PLACED ( 1000 1350 ) FS ;
    - u_slvt1 NAND2xp33_ASAP7_75t_SL + PLACED ( 2000 1350 ) FS ;
    - u_tap0 TAPCELL_ASAP7_75t_L + PLACED ( 4000 1350 ) FS ;
END COMPONENTS
END DESIGN
