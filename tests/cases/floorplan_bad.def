# ----------------------------------------------------------------------------
# floorplan_bad.def  Floorplan that the floorplan check must refuse
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN alkalurops_cal ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100440 60480 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 1840 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 1840 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 59670 FS DO 1840 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_engine.u_acc0.u_ram fakeram7_128x64 + FIXED ( 20000 38400 ) FN + HALO 1000 1000 1000 1000 ;
    - u_engine.u_acc1.u_ram fakeram7_128x64 + FIXED ( 46720 38400 ) N + HALO 1000 1000 1000 1000 ;
    - u_engine.u_err0.u_ram fakeram7_256x32 + FIXED ( 80000 12000 ) FS ;
    - u_engine.u_tap0.u_ram fakeram7_64x28 + FIXED ( 60000 30000 ) N + HALO 1000 1000 1000 1000 ;
    - u_sub.u_out_q SDFHx1_ASAP7_75t_L + PLACED ( 30000 810 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_smp + NET clk_smp + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 100428 30000 ) N ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 20000 ) N ;
    - adc_data[1] + NET adc_data[1] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 25000 ) N ;
    - chz_data[0] + NET chz_data[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 100428 40000 ) N ;
END PINS
END DESIGN
