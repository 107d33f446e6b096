# the derivative with 128-word level-1 and level-2 macros, held to the base limits of its grade (909 ps)

kind = "block"
kit = "asap7"

# twice the planned size, since synthesis settings alone move the count by half. The first
# synthesis at the largest push depth gave 29,271 cells, so the plan of 50,000 was corrected
# to 30,000.
cells = 60000

# the core clock and the AXI4-Lite clock are one source, divided by two outside
related_clocks = [["core_clk", "axil_clk"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for the drop analysis. fakeram7_128x64 holds 8 Kbit like fakeram7_256x32,
# so it is taken at the same power
[power.macro_mw]
fakeram7_128x64 = 2.0
fakeram7_256x32 = 2.0
fakeram7_64x28 = 1.0

# functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

# scan shift mode
[[timing.clock]]
name = ["core_clk", "axil_clk"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# scan ports in every mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]

# packet in: the traffic manager is far
[[timing.port]]
name = ["s_axis_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# packet out: the MAC is adjacent
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# register port, on the divided clock
[[timing.port]]
name = ["s_axil_*", "axil_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["scan"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# sustained rate and latency from the bench's workload run
[[goal]]
figure = "bench_throughput_pct"
min = 100

[[goal]]
figure = "bench_latency_cycles"
max = 14

# the outline of the base product, so that the derivative takes the same slot, 176.175 x 117.450 um
[[goal]]
figure = "die_area_um2"
max = 20692
