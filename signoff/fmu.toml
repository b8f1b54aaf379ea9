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

# Macros: the kit's views, with the project's behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
[[macro]]
name = "fakeregfile_64x64"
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
