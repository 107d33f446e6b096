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
except = [
  "_30482_", "_30483_", "_37112_", "_37113_", "_37115_", "_37119_", "_37120_", "_37121_",
  "_37122_", "_37124_", "_37125_", "_37126_", "_48573_", "_48574_", "_48575_", "_48576_",
  "_48577_", "_48578_", "_48579_", "_48580_", "_48581_", "_48582_", "_48583_", "_48584_",
  "_48585_", "_48586_", "_48587_", "_48588_", "_48589_", "_48592_", "_48593_", "_48594_",
  "_48595_", "_48596_", "_48597_", "_48598_", "_48599_", "_48626_", "_48683_", "_48684_",
  "_48685_", "rebuffer1391", "rebuffer1394"
]
reason = "the 43 release 1.0 gates of the changed cones that the patch leaves without loads (make eco-patch lists them as deletions)"

# Goals from the patch before the ECO was run (make eco-patch on eco/2_rtl.patch): 53 gates to
# add, 43 release 1.0 gates left without loads, 129 nets touched.
[[goal]]
figure = "cells_added"
max = 106  # the patch's 53 gates, and as many again for the repair of the edited paths

[[goal]]
figure = "cells_removed"
max = 43  # exactly the gates that the patch leaves without loads

[[goal]]
figure = "nets_rerouted"
max = 258  # the patch's 129 nets, and as many neighbours again that the router may move
