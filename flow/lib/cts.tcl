# ==============================================================================
# cts.tcl
# Clock tree stage: tree, port budgets, hold repair
# ==============================================================================

source flow/lib/common.tcl

flow::begin cts
uplevel #0 [list source flow/$::flow::block/clock.tcl]
flow::read_kit {slow fast}
flow::load place
flow::read_constraints
flow::set_parasitics
flow::set_routing
flow::dont_use

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

set_routing_layers -clock $clock(layers)
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock(root_buffer) -buf_list $clock(buffers) \
    -sink_clustering_enable -sink_clustering_size $clock(cluster_size) \
    -sink_clustering_max_diameter $clock(cluster_width) \
    -balance_levels {*}[flow::hook clock_tree_options $clock(max_skew)]
repair_clock_nets
detailed_placement

# ------------------------------------------------------------------------------
# Port budgets behind the tree
# ------------------------------------------------------------------------------

# The constraints are read again once the tree is built, so that the port
# delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
flow::read_constraints

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $clock(setup_margin)
repair_timing -hold  -hold_margin  $clock(hold_margin)
detailed_placement
check_placement

flow::save   cts
flow::report cts
report_clock_skew > $design(build)/reports/cts.skew
report_clock_latency > $design(build)/reports/cts.latency
