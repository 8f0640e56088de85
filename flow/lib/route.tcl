# ==============================================================================
# route.tcl
# Detailed route stage
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/timing.tcl

flow::begin route
uplevel #0 [list source flow/$::flow::block/clock.tcl]
uplevel #0 [list source flow/$::flow::block/route.tcl]
flow::read_kit {slow fast}
flow::load grt
set ::clock_tree_built 1
flow::read_constraints
set_propagated_clock [all_clocks]
flow::set_parasitics
flow::set_routing
set_routing_layers -clock $clock(layers)
flow::dont_use

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) \
    -droute_time_limit $route(time_limit_s) -output_drc $design(build)/reports/route.drc -verbose 1

# The router's patches are lost in extraction, so the database is written first.
flow::save route

# ------------------------------------------------------------------------------
# Reports on extracted parasitics
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $kit(rc_rules)
write_spef $design(build)/route.spef
read_spef $design(build)/route.spef
flow::report route
flow::report_scenes route
