# Move rast_valid from the west edge's layers to M5
/^  PIN rast_valid$/,/^  END rast_valid$/s/LAYER M[46] ;/LAYER M5 ;/
