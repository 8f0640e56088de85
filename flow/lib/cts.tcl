# ==============================================================================
# cts.tcl
# Clock tree stage: tree, memory taps, hold and setup repair
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/timing.tcl
source flow/lib/trees.tcl

flow::begin cts
uplevel #0 [list source flow/$::flow::block/clock.tcl]
flow::read_kit {slow fast}
flow::load place
flow::read_constraints
flow::tap_margins
flow::set_parasitics
flow::set_routing
flow::dont_use

# ------------------------------------------------------------------------------
# Memory clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder hangs the memories on a branch of their own near the root,
# 1.7 ns ahead of their output flops. Their clock pins are taken off the clock
# here and tapped from the leaves of those flops once the tree stands.
set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $kit(memory)} continue
    set flops [flow::capture_flops $inst]
    if {![llength $flops]} { error "cts: [$inst getName] has no output flops" }
    set clock_pin [$inst findITerm A_CLK]
    dict set memories [$inst getName] [list $inst $flops]
    $clock_pin disconnect
}
puts "cts: [dict size $memories] memory clock pins held off the tree"

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# A block with a designed distribution builds its trunk and top tree in its
# own script, and the tree builder works only below its taps.
set_routing_layers -clock $clock(layers)
estimate_parasitics -placement
if {[file exists flow/$::flow::block/clock_tree.tcl]} {
    source flow/$::flow::block/clock_tree.tcl
} else {
    clock_tree_synthesis -root_buf $clock(root_buffer) -buf_list $clock(buffers) \
        -sink_clustering_enable -sink_clustering_size $clock(cluster_size) \
        -sink_clustering_max_diameter $clock(cluster_width) \
        -balance_levels {*}[flow::hook clock_tree_options $clock(max_skew)]
}

# ------------------------------------------------------------------------------
# Memory taps
# ------------------------------------------------------------------------------

proc sinks_of {net} {
    llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return NULL
}

# Each memory joins the leaf of its output flops that has room under the
# fanout limit and whose buffer lies nearest to the clock pin. A loop memory
# is clocked by timing instead, through a buffer of its own from an ungated
# clock net, so that it leads the lane's earliest loop register at both the
# slow and the fast corner, because those registers sit on other leaves,
# some behind clock gates, and the loop's short paths into the address must
# meet the memory's hold time without delay cells. The net's driver must lie
# on the pin's side of the memory, since a clock wire round a macro cost
# 0.25 ns in run07.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
dict for {name memory} $memories {
    lassign $memory inst flops
    set clock_pin [$inst findITerm A_CLK]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set lane [lindex [split $name .] 0]
    if {$lane in $clock(loop_lanes) && [string match $lane.$clock(loop_memory) $name]} {
        set tap [flow::loop_memory_tap $lane $clock(loop_registers) $inst $clock(loop_buffer) \
            $clock(loop_lead) $clock(max_fanout) $clock(loop_tries) $clock(loop_delays) $clock(loop_aim) \
            [list $clock(loop_pins) $clock(loop_hold_slack)]]
        lassign $tap net lead_slow lead_fast register_slow register_fast
        puts "cts: $name on [$net getName] through its own buffer, [format %.3f $lead_slow] ns ahead of\
            $register_slow at the slow corner, [format %.3f $lead_fast] ns ahead of $register_fast at the fast"
        continue
    }
    set best ""
    foreach flop $flops {
        set net [[$flop findITerm CLK] getNet]
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        if {[sinks_of $net] >= $clock(max_fanout)} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
    if {$best eq ""} { error "cts: every leaf of $name is full" }
    $clock_pin connect [lindex $best 0]
    puts "cts: $name on [[lindex $best 0] getName]"
}
unset_propagated_clock [all_clocks]

repair_clock_nets

# The tree builder moves clock gates to their sinks, up to 500 um from
# where placement left them, so the test-port trees, which reach every
# gate's SCE pin, are built again on the gates' final places.
flow::build_port_trees $resets(ports) $resets(buffer) $resets(fanout) $resets(max_length)
detailed_placement

# ------------------------------------------------------------------------------
# Port budgets behind the tree
# ------------------------------------------------------------------------------

# The constraints are read again once the tree is built, so that the port
# delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
flow::read_constraints
flow::tap_margins

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

flow::hold_loop_nets $clock(loop_lanes) $clock(loop_memory) $clock(loop_pins) $clock(loop_registers) \
    $kit(delay_cells) $kit(plain_buffer)

estimate_parasitics -placement
repair_timing -hold  -hold_margin  $clock(hold_margin)
repair_timing -setup -setup_margin $clock(setup_margin)
repair_timing -hold  -hold_margin  $clock(hold_margin)
detailed_placement
check_placement

flow::save   cts
flow::report cts

# ------------------------------------------------------------------------------
# Clock and slack by scene
# ------------------------------------------------------------------------------

estimate_parasitics -placement
flow::report_scenes cts
report_clock_skew > $design(build)/reports/cts.skew

flow::report_taps cts
flow::report_branches cts [flow::clock_regions $clock(column_memories) $clock(band_gap)] \
    $clock(late_derate) $kit(memory)
