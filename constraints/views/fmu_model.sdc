# Timing model constraints, added to the flat functional constraints

# Leave the flip-flop that closes the AXI4-Lite outputs through the block reset out of the model.
# It changes the outputs only at the core edge after the block reset's second stage is set, after
# which clk_axi has no edge until the first one after release, and at that edge, where the
# clk_axi flip-flops behind the outputs change too (interface specification, section Resets). A
# model writer leaves out exceptions that name an end, and with this core-clock path beside the
# clk_axi paths it gave the outputs' early arcs from this flip-flop alone, 34 ps later than the
# clk_axi flip-flops' earliest change. The exception names only the start, which is all the
# flip-flop drives besides its own input. The integration notes give its own figures
set_false_path -from [get_pins -hierarchical *axi_outputs_open*/CLK]
