name = "mannar_hrw_eco1"
include = ["signoff/mannar_hrw_eco1.limits.toml", "signoff/mannar_hrw.sources.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/netlist.v"
def = "build/eco/layout/6_final.def"
gds = "build/eco/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mannar_hrw_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/mannar_hrw_scan.sdc"]

[platform]
lef = [
  "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
  "build/platform/asap7_m7/gds/asap7sc7p5t_28_L_220121a.gds",
  "build/platform/asap7_m7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[power]
mode = "func"
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so byte address bits 1 and 0 are ignored, as the interface specification says"

[frozen]
start = "build/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The ECO stays small: the gates of the fix, the buffers that its repair adds, and the release
# 1.0 gates that it leaves without loads.
[[goal]]
figure = "cells_added"
max = 400  # the fix's own gates and their setup and hold buffers, under 1.5% of the cells

[[goal]]
figure = "cells_removed"
max = 200  # only gates of the changed cones, which the fix leaves without loads

[[goal]]
figure = "nets_rerouted"
max = 1000  # the changed nets and the neighbours that the router moves for them
