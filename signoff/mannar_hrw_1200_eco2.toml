# Release 2.4: the metal ECO of release 2.3 at 1.2 GHz, on the patched copy of the sources
include = ["signoff/mannar_hrw_1200_eco2.limits.toml", "signoff/mannar_hrw.sources.toml"]
design = "eco/design_1200.json"

[files]
synth = "build/eco2/synth/netlist.v"
def = "build/eco2/layout/6_final.def"
gds = "build/eco2/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mannar_hrw_1200_func.sdc"]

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

# the kit ships no model of this one
[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement, and the ECO puts CONTROL on chain 14"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so byte address bits 1 and 0 are ignored, as the interface specification says"

# a metal revision: the base layers and the upper metals of release 2.3 as they are
[frozen]
start = "build/layout/6_final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M5", "V4", "V5", "M6", "V6", "M7"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "ir_drop_pct"
max = 2.8
