foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Every net but the touched ones is special wiring in this DEF, so the router sees it as fixed
# metal. The top routing layer is M4, which keeps M5 to M7 and their vias as they were.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { incr routed }
}
puts "eco route: $routed nets to route on $::env(BOTTOM_LAYER) to $::env(TOP_LAYER)"

set_routing_layers -signal $::env(BOTTOM_LAYER)-$::env(TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(BOTTOM_LAYER) -top_routing_layer $::env(TOP_LAYER) \
  -output_drc $::env(DRC_REPORT) -verbose 1
write_def $::env(OUTPUT_DEF)
