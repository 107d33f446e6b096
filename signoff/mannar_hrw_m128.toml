include = ["signoff/mannar_hrw_m128.limits.toml", "signoff/mannar_hrw.sources.toml"]
design = "design_m128.json"

[files]
synth = "build/m128/synth/netlist.v"
def = "build/m128/layout/6_final.def"
gds = "build/m128/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mannar_hrw_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/mannar_hrw_scan.sdc"]

# the seven-metal stack that flow/stack_trim.py builds from the kit
[platform]
lef = [
  "build/m128/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
  "build/m128/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/m128/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
  "build/m128/platform/asap7_m7/gds/asap7sc7p5t_28_L_220121a.gds",
  "build/m128/platform/asap7_m7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# the kit ships this one as an empty black box
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"

# the kit ships no model of this one
[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# power and drop at full load: the window of the bench's workload run in which packets stream at
# the full rate, without the reset and table loading ahead of it; fed at the bump lattice of the
# sources file
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so byte address bits 1 and 0 are ignored, as the interface specification says"

# release 2.3's drop margin: the worst rail at full load at most 2.8%, inside the specification's 3%
[[goal]]
figure = "ir_drop_pct"
max = 2.8
