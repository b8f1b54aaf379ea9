# Write the netlist of a stage's database for a workload simulation, without fill, decap and taps
read_db $::env(STAGE_ODB)
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(STAGE_NETLIST)
