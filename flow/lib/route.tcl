# ==============================================================================
# route.tcl
# Detailed route stage: fill, routes, antennas, extraction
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
read_guides $design(build)/grt.guide

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $route(fill_cells)
global_connect
check_placement

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set drc_report $design(build)/reports/route.drc
detailed_route -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) \
    -droute_time_limit $route(time_limit_s) -output_drc $drc_report
set antennas [check_antennas -report_file $design(build)/reports/route.antenna]

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $kit(platform)/IHP_rcx_patterns.rules
write_spef $design(build)/route.spef
read_spef $design(build)/route.spef

flow::save   route
flow::report route
flow::report_scenes route

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    foreach line [split [read $handle] \n] { if {[string match "*violation type*" $line]} { incr violations } }
    close $handle
}
set overflow [exec sed -n {s/^overflow[ \t]*//p} $design(build)/reports/grt.results]
set results [open $design(build)/reports/route.results w]
puts $results [format "%-16s %s"   stage          route]
puts $results [format "%-16s %d"   drc_violations $violations]
puts $results [format "%-16s %d"   antenna_nets   $antennas]
puts $results [format "%-16s %s"   grt_overflow   $overflow]
puts $results [format "%-16s %.3f" setup_wns_ns   [sta::worst_slack -max]]
puts $results [format "%-16s %.3f" hold_wns_ns    [sta::worst_slack -min]]
close $results
puts [exec cat $design(build)/reports/route.results]
