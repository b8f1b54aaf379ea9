# Turn the gated flops into enable flops
opt_clean
select -set gated t:ICGx1_ASAP7_75t_R %co:+[GCLK] %co:+[CLK] t:$dff %i
select -assert-count @GATED_FLOPS@ @gated
techmap -map gated_flop.v @gated
techmap -map clock_gate_enable.v t:ICGx1_ASAP7_75t_R
select -assert-none t:ICGx1_ASAP7_75t_R

# Check that every other flop runs on clk
select -assert-none t:$dff w:clk %co:+[CLK] %d

# Free the scoreboard read data
delete t:fmu_sb_ram
select -assert-none t:fmu_sb_ram

memory_map
