# Bad input of the power-up starts: the flop that closes the AXI4-Lite outputs through the block
# reset is held open, so the outputs are closed only at clk_axi edges, as before the repair
s/axi_outputs_open <= ~rst & (axi_outputs_open | axi_phase);/axi_outputs_open <= 1'b1;/
