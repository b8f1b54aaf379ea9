# Fragment merging unit, 1.0 GHz speed grade: limits from the specification at the faster clock
kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the planned 50,000 placed instances

[limits]
ir_drop_pct = 2.5                    # per rail

[routing]
top_layer = "M7"                     # seven-layer stack: no signal or clock net above M7
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.41   # scoreboard bank, estimate of 3.0 mW at 880 MHz scaled to 1.0 GHz
macro_mw.fakeregfile_64x64 = 2.28    # pending-buffer macro, estimate of 2.0 mW at 880 MHz scaled to 1.0 GHz

# Corners: setup at SS (0.63 V, 100 C), hold at SS and FF
[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

# Clocks
[[timing.clock]]
name = ["clk_axi"]                   # core clock divided by two
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]                       # 1.0 GHz cluster clock
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]                       # scan shift at 100 MHz
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Ports, functional mode
[[timing.port]]
name = ["rast_*"]                    # rasterizer intake, west edge
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["disp_*"]                    # shader dispatch, east edge
modes = ["func"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.570]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["axi_phase"]                 # divided clock phase, core clock
modes = ["func"]
output_ns = [0.0, 0.570]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["axi_*"]                     # AXI4-Lite on the divided clock
modes = ["func"]
input_ns = [0.0, 0.910]
output_ns = [0.0, 0.910]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]                         # reset and the rest of the core-clock ports
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.570]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Ports, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload: one quad per lane per cycle
[[goal]]
figure = "bench_quads_per_lane_cycle"
min = 1.0

# Intake to dispatch for a quad that closes its slot at once
[[goal]]
figure = "bench_latency_cycles"
max = 9

# Outline at 52% starting utilization of the fast grade's own netlist: its floorplan reads
# 10,944 um2 of cells, taps and macros and 31 um2 of spares; the smallest die of aspect 1.3 at
# 52.0% is about 171 x 131.5 um (22,473 um2), and 1% is left for the netlist's change in closure
[[goal]]
figure = "die_area_um2"
max = 22700
