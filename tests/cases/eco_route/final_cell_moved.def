VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 80 BY 1 STEP 54 0 ;
TRACKS X 12 DO 150 STEP 36 LAYER M3 ;
TRACKS Y 18 DO 69 STEP 39 LAYER M2 ;
COMPONENTS 4 ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - u_inv INVx2_ASAP7_75t_R + PLACED ( 2214 540 ) N ;
    - spare_00_INVx2_R INVx2_ASAP7_75t_R + FIXED ( 3240 810 ) FS ;
    - spare_00_TIELOx1_R TIELOx1_ASAP7_75t_R + FIXED ( 3780 810 ) FS ;
END COMPONENTS
PINS 2 ;
    - op_a + NET op_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 756 ) N ;
    - res_y + NET res_y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 5400 756 ) N ;
END PINS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 540 ) ( 4860 540 ) ;
END SPECIALNETS
NETS 4 ;
    - op_a ( PIN op_a ) ( u_nand A ) + USE SIGNAL
      + ROUTED M4 ( 0 756 ) ( 1224 * )
      NEW M3 ( 1224 756 ) ( * 675 )
      NEW M3 ( 1224 756 ) VIA34
      NEW M2 ( 1224 675 ) VIA23
      NEW M1 ( 1224 675 ) VIA12 ;
    - n_mid ( u_nand Y ) ( u_inv A ) + USE SIGNAL
      + ROUTED M2 ( 1404 675 ) ( 1440 * )
      NEW M3 ( 1440 675 ) ( * 873 )
      NEW M2 ( 1440 873 ) ( 2304 * )
      NEW M3 ( 2304 675 ) ( * 873 )
      NEW M2 ( 2268 675 ) ( 2304 * )
      NEW M2 ( 1440 675 ) VIA23
      NEW M2 ( 1440 873 ) VIA23
      NEW M2 ( 2304 873 ) VIA23
      NEW M2 ( 2304 675 ) VIA23
      NEW M1 ( 1404 675 ) VIA12
      NEW M1 ( 2268 675 ) VIA12 ;
    - res_y ( u_inv Y ) ( PIN res_y ) + USE SIGNAL
      + ROUTED M4 ( 2484 756 ) ( 5400 * )
      NEW M3 ( 2484 675 ) ( * 756 )
      NEW M3 ( 2484 756 ) VIA34
      NEW M2 ( 2484 675 ) VIA23
      NEW M1 ( 2484 675 ) VIA12 ;
    - spare_00_tie_lo ( spare_00_TIELOx1_R L ) ( spare_00_INVx2_R A ) + USE SIGNAL
      + ROUTED M2 ( 3348 1026 ) ( 3888 * )
      NEW M1 ( 3348 1026 ) VIA12
      NEW M1 ( 3888 1026 ) VIA12 ;
END NETS
END DESIGN
