# ==============================================================================
# grt.tcl
# Global route stage: routes, congestion, timing repair
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/timing.tcl

flow::begin grt
uplevel #0 [list source flow/$::flow::block/clock.tcl]
uplevel #0 [list source flow/$::flow::block/route.tcl]
flow::read_kit {slow fast}
flow::load cts
set ::clock_tree_built 1
flow::read_constraints
flow::tap_margins
set_propagated_clock [all_clocks]
flow::set_parasitics
flow::set_routing
set_routing_layers -clock $clock(layers)
flow::dont_use

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Overflow is judged from the report and the map, so the route is kept even
# where it leaves some.
# The router writes the congestion report only where an edge overflows.
file delete -force $design(build)/reports/grt.congestion.rpt
global_route -congestion_iterations $route(congestion_iterations) \
    -congestion_report_file $design(build)/reports/grt.congestion.rpt -allow_congestion

estimate_parasitics -global_routing
flow::report_scenes grt.before_repair

# ------------------------------------------------------------------------------
# Clock balance on the global routes
# ------------------------------------------------------------------------------

# A designed tree's subtrees are balanced again on the routed wires, and the
# loop memories' leads trimmed to what the balance left.
if {[llength [flow::clock_subtrees]]} {
    flow::balance_subtrees global_routing $clock(balance_tolerance) $clock(balance_rounds) $clock(balance_cells)
    foreach lane $clock(loop_lanes) {
        flow::trim_loop_lead $lane $clock(loop_registers) [[ord::get_db_block] findInst $lane.$clock(loop_memory)] \
            $clock(loop_lead) $clock(loop_delays) $clock(loop_aim) global_routing $clock(loop_pins) $clock(loop_hold_slack)
    }
}

# ------------------------------------------------------------------------------
# Repair on the global routes
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold  -hold_margin  $clock(hold_margin)
flow::repair_loop_hold $clock(loop_lanes) $clock(loop_memory) $clock(loop_pins) $clock(hold_margin) \
    $clock(loop_hold_cell) $clock(loop_hold_limit)
detailed_placement
global_route -start_incremental
file delete -force $design(build)/reports/grt.congestion.rpt
global_route -end_incremental
check_placement

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
detailed_placement
global_route -start_incremental
file delete -force $design(build)/reports/grt.congestion.rpt
global_route -end_incremental

estimate_parasitics -global_routing
write_guides $design(build)/grt.guide
flow::save   grt
flow::report grt
flow::report_scenes grt
flow::report_taps grt
flow::report_branches grt [flow::clock_regions $clock(column_memories) $clock(band_gap)] \
    $clock(late_derate) $kit(memory)

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# Overflow counts the tracks over the adjusted capacity, from the congestion
# report of the last incremental route.
set edges 0
set overflow 0
if {[file exists $design(build)/reports/grt.congestion.rpt]} {
    set handle [open $design(build)/reports/grt.congestion.rpt]
    foreach line [split [read $handle] \n] {
        if {[regexp {congestion:(\d+)} $line -> excess]} {
            incr edges
            incr overflow $excess
        }
    }
    close $handle
    if {$edges == 0} { error "grt: congestion report without an overflowing edge" }
}
set results [open $design(build)/reports/grt.results w]
puts $results [format "%-16s %s"   stage          grt]
puts $results [format "%-16s %d"   overflow_edges $edges]
puts $results [format "%-16s %d"   overflow       $overflow]
puts $results [format "%-16s %.3f" setup_wns_ns   [sta::worst_slack -max]]
puts $results [format "%-16s %.3f" hold_wns_ns    [sta::worst_slack -min]]
close $results
