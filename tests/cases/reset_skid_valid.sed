# Drop the reset of the skid buffer's output valid flop
/^ *out_valid <= 1'b0;$/d
