# Bad constraints for the clock report: the core clock stays ideal and the divided clock is missing
create_clock -name clk -period 1136 [get_ports clk]
