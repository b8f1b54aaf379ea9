# Bad input for the floorplan check: a floorplan DEF without its tap and endcap cells, which
# starts about 0.6 points lower than the real one, below the utilization range
/^ *- [^ ]* TAPCELL_ASAP7_75t_L /d
