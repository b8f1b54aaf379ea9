# Fragment merging unit sign-off configuration
include = ["signoff/fmu.limits.toml", "signoff/fmu.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/fmu.v"
def = "build/flow/results/asap7/fmu/base/6_final.def"
gds = "build/flow/results/asap7/fmu/base/6_final.gds"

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
sdc = ["constraints/fmu_func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/fmu_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement"

# AXI4-Lite write data above bit 15
[[allow]]
what = "unread_input"
names = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register has bits above 15 (doc/interface.rst, Registers), so the upper write data and its byte strobes have nothing to write; the bus stays 32 bits wide as AXI4-Lite requires"
