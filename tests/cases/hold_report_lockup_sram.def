VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_lockup_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 50000 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - scan_lockup_0_0 DLLx1_ASAP7_75t_R + PLACED ( 1350 270 ) N ;
    - last SDFHx1_ASAP7_75t_R + PLACED ( 0 540 ) FS ;
    - u_sram fakeram_256x64 + FIXED ( 10000 5000 ) N ;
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
        + PLACED ( 29988 540 ) N ;
END PINS
NETS 8 ;
    - clk_a ( PIN clk_a ) ( first CLK ) ( scan_lockup_0_0 CLK ) + USE SIGNAL ;
    - clk_b ( PIN clk_b ) ( last CLK ) ( u_sram clk ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SE ) ( last SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( first SI ) + USE SIGNAL ;
    - data ( PIN data ) ( first D ) ( last D ) + USE SIGNAL ;
    - first_qn ( first QN ) ( scan_lockup_0_0 D ) ( u_sram addr_in[0] ) + USE SIGNAL ;
    - lockup_q ( scan_lockup_0_0 Q ) ( last SI ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( last QN ) + USE SIGNAL ;
END NETS
END DESIGN
