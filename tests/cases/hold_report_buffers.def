VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - launch SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1350 270 ) N ;
    - hold_leftover_0 BUFx2_ASAP7_75t_R + PLACED ( 1620 270 ) N ;
    - hold_leftover_1 BUFx2_ASAP7_75t_R + PLACED ( 1890 270 ) N ;
    - capture SDFHx1_ASAP7_75t_R + PLACED ( 0 540 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk_a + NET clk_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 100 ) N ;
    - clk_b + NET clk_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 900 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 1000 12 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 2000 12 ) N ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 3000 12 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 5388 540 ) N ;
END PINS
NETS 10 ;
    - clk_a ( PIN clk_a ) ( launch CLK ) + USE SIGNAL ;
    - clk_b ( PIN clk_b ) ( capture CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( launch SE ) ( capture SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( launch SI ) + USE SIGNAL ;
    - data ( PIN data ) ( launch D ) ( capture D ) + USE SIGNAL ;
    - launch_qn ( launch QN ) ( hold1 A ) + USE SIGNAL ;
    - hold1_y ( hold1 Y ) ( hold_leftover_0 A ) + USE SIGNAL ;
    - hold_leftover_0_y ( hold_leftover_0 Y ) ( hold_leftover_1 A ) + USE SIGNAL ;
    - hold_leftover_1_y ( hold_leftover_1 Y ) ( capture SI ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( capture QN ) + USE SIGNAL ;
END NETS
END DESIGN
