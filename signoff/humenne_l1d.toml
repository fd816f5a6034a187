# Humenne-L1D sign-off
include = "signoff/humenne_l1d.limits.toml"
design = "design.json"

[vars]
layout = "build/flow/final"

[files]
synth = "build/synth/humenne_l1d.v"
def = "$layout.def"
gds = "$layout.gds"

[platform]
lef = [
  "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
  "build/platform/asap7_m7/gds/asap7sc7p5t_28_R_220121a.gds",
  "build/platform/asap7_m7/gds/asap7sc7p5t_28_L_220121a.gds",
  "build/platform/asap7_m7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Feed points on the M7 straps, written by flow/grid.tcl (build/flow/power_sources.toml)
[power.sources]
VDD = [
  ["M7", 11.856, 16.680],
  ["M7", 51.600, 16.680],
  ["M7", 91.920, 16.680],
  ["M7", 131.664, 16.680],
  ["M7", 171.984, 16.680],
  ["M7", 211.728, 16.680],
  ["M7", 252.048, 16.680],
  ["M7", 291.792, 16.680],
  ["M7", 331.536, 16.680],
  ["M7", 371.856, 16.680],
  ["M7", 11.856, 56.680],
  ["M7", 51.600, 56.680],
  ["M7", 91.920, 56.680],
  ["M7", 131.664, 56.680],
  ["M7", 171.984, 56.680],
  ["M7", 211.728, 56.680],
  ["M7", 252.048, 56.680],
  ["M7", 291.792, 56.680],
  ["M7", 331.536, 56.680],
  ["M7", 371.856, 56.680],
  ["M7", 11.856, 96.680],
  ["M7", 51.600, 96.680],
  ["M7", 91.920, 96.680],
  ["M7", 131.664, 96.680],
  ["M7", 171.984, 96.680],
  ["M7", 211.728, 96.680],
  ["M7", 252.048, 96.680],
  ["M7", 291.792, 96.680],
  ["M7", 331.536, 96.680],
  ["M7", 371.856, 96.680],
  ["M7", 11.856, 136.680],
  ["M7", 51.600, 136.680],
  ["M7", 91.920, 136.680],
  ["M7", 131.664, 136.680],
  ["M7", 171.984, 136.680],
  ["M7", 211.728, 136.680],
  ["M7", 252.048, 136.680],
  ["M7", 291.792, 136.680],
  ["M7", 331.536, 136.680],
  ["M7", 371.856, 136.680],
]
VSS = [
  ["M7", 11.792, 16.680],
  ["M7", 51.536, 16.680],
  ["M7", 91.856, 16.680],
  ["M7", 131.600, 16.680],
  ["M7", 171.920, 16.680],
  ["M7", 211.664, 16.680],
  ["M7", 251.984, 16.680],
  ["M7", 291.728, 16.680],
  ["M7", 332.048, 16.680],
  ["M7", 371.792, 16.680],
  ["M7", 11.792, 56.680],
  ["M7", 51.536, 56.680],
  ["M7", 91.856, 56.680],
  ["M7", 131.600, 56.680],
  ["M7", 171.920, 56.680],
  ["M7", 211.664, 56.680],
  ["M7", 251.984, 56.680],
  ["M7", 291.728, 56.680],
  ["M7", 332.048, 56.680],
  ["M7", 371.792, 56.680],
  ["M7", 11.792, 96.680],
  ["M7", 51.536, 96.680],
  ["M7", 91.856, 96.680],
  ["M7", 131.600, 96.680],
  ["M7", 171.920, 96.680],
  ["M7", 211.664, 96.680],
  ["M7", 251.984, 96.680],
  ["M7", 291.728, 96.680],
  ["M7", 332.048, 96.680],
  ["M7", 371.792, 96.680],
  ["M7", 11.792, 136.680],
  ["M7", 51.536, 136.680],
  ["M7", 91.856, 136.680],
  ["M7", 131.600, 136.680],
  ["M7", 171.920, 136.680],
  ["M7", 211.664, 136.680],
  ["M7", 251.984, 136.680],
  ["M7", 291.728, 136.680],
  ["M7", 332.048, 136.680],
  ["M7", 371.792, 136.680],
]
