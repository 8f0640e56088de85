# ==============================================================================
# balance.tcl
# Clock balance stage on the extracted routes
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/timing.tcl

flow::begin balance
uplevel #0 [list source flow/$::flow::block/clock.tcl]
uplevel #0 [list source flow/$::flow::block/route.tcl]
flow::read_kit {slow fast}
flow::load route
set ::clock_tree_built 1
flow::set_parasitics
flow::set_routing
set_routing_layers -clock $clock(layers)
flow::dont_use
flow::read_extracted balance
flow::read_constraints 1
set_propagated_clock [all_clocks]
flow::report_scenes balance.before

# ------------------------------------------------------------------------------
# Subtrees and loop memories
# ------------------------------------------------------------------------------

# The subtrees drift apart by about 0.1 ns between the global routes and the
# extracted wires, so they are balanced once more on the routed design. The
# loop memories' leads must be trimmed in the same step, since the balance
# moves their loop registers later and leaves the memories behind (0.743 ns
# of skew in run17's trial without it).
if {[llength [flow::clock_subtrees]]} {
    flow::begin_routed_edits
    flow::balance_subtrees routed $clock(balance_tolerance) $clock(balance_rounds) $clock(routed_cells) \
        $clock(routed_lift)
    foreach lane $clock(loop_lanes) {
        flow::trim_loop_lead $lane $clock(loop_registers) [[ord::get_db_block] findInst $lane.$clock(loop_memory)] \
            $clock(loop_lead) $clock(routed_loop_delays) $clock(loop_aim) routed $clock(loop_pins) $clock(loop_hold_slack)
    }
    global_route -end_incremental
    flow::read_extracted balance
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

flow::save   balance
flow::report balance
flow::report_scenes balance
flow::report_taps balance
flow::report_branches balance [flow::clock_regions $clock(column_memories) $clock(band_gap)] \
    $clock(late_derate) $kit(memory)
