# Fragment merging unit sign-off configuration, 1.0 GHz grade: core clock 1.000 ns, clk_axi 2.000 ns,
# scan shift 10 ns, the specification's port budgets unscaled
include = ["signoff/fmu_fast.limits.toml", "signoff/fmu_fast.power.toml"]
design = "design_fast.json"
patience = 3

[files]
synth = "build/fast/synth/fmu.v"
def = "build/fast/results/asap7/fmu/base/6_final.def"
gds = "build/fast/results/asap7/fmu/base/6_final.gds"

# Goals of version 3.0 for this grade (the project's, beside the specification's limits)
# Power at TT on the sustained workload, macro estimates of 1.0 GHz included: at most version 2.2's
# 44.43 mW at 880 MHz (run r37) times the clock ratio 1.136, so no more energy per cycle
[[goal]]
figure = "power_mw"
max = 50.5

# Hold in every mode and corner no smaller than the goal of the 880 MHz grade
[[goal]]
figure = "hold_slack_ns"
min = 0.0042

# Power on the workload's strips: the window ends where the strips have drained, as the whole
# workload run did before its full-screen triangles were added, so the power goals keep their basis
[power]
to_ns = "workload_strips_end_ns"

# Seven-layer stack derived from the kit at build time
[platform]
lef = [
  "build/platform/asap7_7m/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7_7m/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7_7m/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/platform/asap7_7m/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[corner]]
name = "SS"
rcx = "build/platform/asap7_7m/rcx_patterns.rules"
[[corner]]
name = "TT"
rcx = "build/platform/asap7_7m/rcx_patterns.rules"
[[corner]]
name = "FF"
rcx = "build/platform/asap7_7m/rcx_patterns.rules"

# Macros: the kit's LEF, the kit's Liberty less its placeholder internal power (power comes
# from the specification's estimates in the limits), and the project's behavioural models
[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/macro_power/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]
[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "build/macro_power/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fast/fmu_func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/fast/fmu_shift.sdc"]

# Places of the spare cells, which a metal-only change reads
[[rebuilt]]
committed = "doc/spare_cells_fast.tsv"
built = "build/fast/results/asap7/fmu/base/6_final_spare_cells.tsv"

# The core-clock synchronizer that takes axi_aresetn while the block reset stops clk_axi
[[crossing]]
scheme = "synchroniser"
from = ["axi_aresetn"]
to = ["u_reset.aresetn_sync_meta"]
reason = "two flip-flops on clk take axi_aresetn while the block reset holds clk_axi stopped, and only the second stage's value sets the pending AXI4-Lite reset (interface specification, section Resets); the constraints bound the port's path to the first stage by a clk_axi period and make reset-window-proof shows that the pending reset is set only inside the block reset"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement"

# Dispatch record positions 2 and 3
[[allow]]
what = "constant_output"
names = ["disp_data[256]", "disp_data[257]", "disp_data[258]", "disp_data[259]", "disp_data[260]", "disp_data[261]", "disp_data[262]", "disp_data[263]", "disp_data[264]", "disp_data[265]", "disp_data[266]", "disp_data[267]", "disp_data[268]", "disp_data[269]", "disp_data[270]", "disp_data[271]", "disp_data[272]", "disp_data[273]", "disp_data[274]", "disp_data[275]", "disp_data[276]", "disp_data[277]", "disp_data[278]", "disp_data[279]", "disp_data[280]", "disp_data[281]", "disp_data[282]", "disp_data[283]", "disp_data[284]", "disp_data[285]", "disp_data[286]", "disp_data[287]", "disp_data[288]", "disp_data[289]", "disp_data[290]", "disp_data[291]", "disp_data[292]", "disp_data[293]", "disp_data[294]", "disp_data[295]", "disp_data[296]", "disp_data[297]", "disp_data[298]", "disp_data[299]", "disp_data[300]", "disp_data[301]", "disp_data[302]", "disp_data[303]", "disp_data[304]", "disp_data[305]", "disp_data[306]", "disp_data[307]", "disp_data[308]", "disp_data[309]", "disp_data[310]", "disp_data[311]", "disp_data[312]", "disp_data[313]", "disp_data[314]", "disp_data[315]", "disp_data[316]", "disp_data[317]", "disp_data[318]", "disp_data[319]", "disp_data[320]", "disp_data[321]", "disp_data[322]", "disp_data[323]", "disp_data[324]", "disp_data[325]", "disp_data[326]", "disp_data[327]", "disp_data[328]", "disp_data[329]", "disp_data[330]", "disp_data[331]", "disp_data[332]", "disp_data[333]", "disp_data[334]", "disp_data[335]", "disp_data[336]", "disp_data[337]", "disp_data[338]", "disp_data[339]", "disp_data[340]", "disp_data[341]", "disp_data[342]", "disp_data[343]", "disp_data[344]", "disp_data[345]", "disp_data[346]", "disp_data[347]", "disp_data[348]", "disp_data[349]", "disp_data[350]", "disp_data[351]", "disp_data[352]", "disp_data[353]", "disp_data[354]", "disp_data[355]", "disp_data[356]", "disp_data[357]", "disp_data[358]", "disp_data[359]", "disp_data[360]", "disp_data[361]", "disp_data[362]", "disp_data[363]", "disp_data[364]", "disp_data[365]", "disp_data[366]", "disp_data[367]", "disp_data[368]", "disp_data[369]", "disp_data[370]", "disp_data[371]", "disp_data[372]", "disp_data[373]", "disp_data[374]", "disp_data[375]", "disp_data[376]", "disp_data[377]", "disp_data[378]", "disp_data[379]", "disp_data[380]", "disp_data[381]", "disp_data[382]", "disp_data[383]", "disp_data[384]", "disp_data[385]", "disp_data[386]", "disp_data[387]", "disp_data[388]", "disp_data[389]", "disp_data[390]", "disp_data[391]", "disp_data[392]", "disp_data[393]", "disp_data[394]", "disp_data[395]", "disp_data[396]", "disp_data[397]", "disp_data[398]", "disp_data[399]", "disp_data[400]", "disp_data[401]", "disp_data[402]", "disp_data[403]", "disp_data[404]", "disp_data[405]", "disp_data[406]", "disp_data[407]", "disp_data[408]", "disp_data[409]", "disp_data[410]", "disp_data[411]", "disp_data[412]", "disp_data[413]", "disp_data[414]", "disp_data[415]", "disp_data[416]", "disp_data[417]", "disp_data[418]", "disp_data[419]", "disp_data[420]", "disp_data[421]", "disp_data[422]", "disp_data[423]", "disp_data[424]", "disp_data[425]", "disp_data[426]", "disp_data[427]", "disp_data[428]", "disp_data[429]", "disp_data[430]", "disp_data[431]", "disp_data[432]", "disp_data[433]", "disp_data[434]", "disp_data[435]", "disp_data[436]", "disp_data[437]", "disp_data[438]", "disp_data[439]", "disp_data[440]", "disp_data[441]", "disp_data[442]", "disp_data[443]", "disp_data[444]", "disp_data[445]", "disp_data[446]", "disp_data[447]", "disp_data[448]", "disp_data[449]", "disp_data[450]", "disp_data[451]", "disp_data[452]", "disp_data[453]", "disp_data[454]", "disp_data[455]", "disp_data[456]", "disp_data[457]", "disp_data[458]", "disp_data[459]", "disp_data[460]", "disp_data[461]", "disp_data[462]", "disp_data[463]", "disp_data[464]", "disp_data[465]", "disp_data[466]", "disp_data[467]", "disp_data[468]", "disp_data[469]", "disp_data[470]", "disp_data[471]", "disp_data[472]", "disp_data[473]", "disp_data[474]", "disp_data[475]", "disp_data[476]", "disp_data[477]", "disp_data[478]", "disp_data[479]", "disp_data[480]", "disp_data[481]", "disp_data[482]", "disp_data[483]", "disp_data[484]", "disp_data[485]", "disp_data[486]", "disp_data[487]", "disp_data[488]", "disp_data[489]", "disp_data[490]", "disp_data[491]", "disp_data[492]", "disp_data[493]", "disp_data[494]", "disp_data[495]", "disp_data[496]", "disp_data[497]", "disp_data[498]", "disp_data[499]", "disp_data[500]", "disp_data[501]", "disp_data[502]", "disp_data[503]", "disp_data[504]", "disp_data[505]", "disp_data[506]", "disp_data[507]", "disp_data[508]", "disp_data[509]", "disp_data[510]", "disp_data[511]"]
reason = "at two lanes a beat carries at most two records, in positions 0 and 1; positions LANES to 3 of disp_data are always zeros (doc/interface.rst, Invocation record), and the port keeps its 512 bits so that the lane count does not change the interface"

# AXI4-Lite write data above bit 15
[[allow]]
what = "unread_input"
names = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register has bits above 15 (doc/interface.rst, Registers), so the upper write data and its byte strobes have nothing to write; the bus stays 32 bits wide as AXI4-Lite requires"
