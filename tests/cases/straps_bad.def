# Bad grid for the strap check: M6 straps on more than a quarter of the M6 tracks, and a strap on the pad layer above M7
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 12000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 9450 N DO 140 BY 1 STEP 54 0 ;
TRACKS X 12 DO 250 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 187 STEP 64 LAYER M6 ;
TRACKS X 16 DO 187 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 187 STEP 64 LAYER M7 ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 544 + SHAPE STRIPE ( 2160 3000 ) ( 9720 3000 )
      NEW M6 544 + SHAPE STRIPE ( 2160 5000 ) ( 9720 5000 )
      NEW M7 544 + SHAPE STRIPE ( 3000 2160 ) ( 3000 9720 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 544 + SHAPE STRIPE ( 2160 4000 ) ( 9720 4000 )
      NEW M6 544 + SHAPE STRIPE ( 2160 6000 ) ( 9720 6000 )
      NEW M7 544 + SHAPE STRIPE ( 6000 2160 ) ( 6000 9720 )
      NEW Pad 2000 + SHAPE STRIPE ( 2160 8000 ) ( 9720 8000 ) ;
END SPECIALNETS
END DESIGN
