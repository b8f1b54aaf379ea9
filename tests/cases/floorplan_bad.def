# Bad floorplan for the floorplan check: square die, a start far outside the utilization range, MX macro off the core edges, a pin on the wrong edge, a flop without scan, a broken chain
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1000 BY 1 STEP 54 0 ;
TRACKS X 16 DO 937 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 937 STEP 64 LAYER M7 ;
COMPONENTS 3 ;
    - u_pending.u_macro fakeregfile_64x64 + FIXED ( 20000 10000 ) FS ;
    - u_pipe.flop SDFHx1_ASAP7_75t_L + PLACED ( 3000 2160 ) N ;
    - u_pipe.plain DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - rast_valid + NET rast_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + PLACED ( 59850 30000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + PLACED ( 30000 150 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + PLACED ( 31000 150 ) N ;
END PINS
NETS 3 ;
    - rast_valid ( PIN rast_valid ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_pipe.flop SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
