# ==============================================================================
# balance.tcl
# Clock balance stage on the extracted routes
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/timing.tcl
source flow/lib/trees.tcl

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
# Branch buffers over the fanout limit
# ------------------------------------------------------------------------------

# A designed clock buffer drives at most clock(max_fanout) loads. The inner
# channels' buffers of the top tree share the middle column's taps and drove
# 12 and 9 (run18). The loads that serve the middle column, judged by where
# their own loads lie, move to a copy of the buffer beside it on the same
# input net, before the balance. Copies made at the tree stage left one
# track over at global route at lane 0's channel mouth in each of five tries
# (runs 19 to 23), a spot without a spare track, so the copy is made here on
# the routed design and routed by the incremental route.
proc flow::split_branches {regions limit} {
    set block [ord::get_db_block]
    set copies {}
    foreach inst [$block getInsts] {
        if {![string match clock_* [$inst getName]] || [$inst findITerm X] eq "NULL"} continue
        set output [[$inst findITerm X] getNet]
        set loads [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] <= $limit} continue
        set moved {}
        foreach iterm $loads {
            set below [[$iterm getInst] findITerm X]
            if {$below eq "NULL" || [$below getNet] eq "NULL"} continue
            set points {}
            foreach sink [[$below getNet] getITerms] {
                if {![$sink isInputSignal]} continue
                lassign [$sink getAvgXY] found x y
                lappend points [list $sink $x $y]
            }
            if {![llength $points]} continue
            lassign [flow::centre $points] x y
            if {[lindex [flow::clock_region $regions $x $y] 1] == 1} { lappend moved $iterm }
        }
        set kept [expr {[llength $loads] - [llength $moved]}]
        if {![llength $moved] || [llength $moved] > $limit || $kept > $limit} {
            error "split_branches: [$inst getName] drives [llength $loads] loads, [llength $moved] of them for the middle column, limit $limit"
        }
        set input [[$inst findITerm A] getNet]
        set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_middle]
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
        set net [odb::dbNet_create $block [$inst getName]_middle_net]
        $net setSigType CLOCK
        foreach fixed [list $input $output] { $fixed setDoNotTouch 0 }
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $net
        foreach iterm $moved {
            set load [$iterm getInst]
            set fixed [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $load setDoNotTouch $fixed
        }
        foreach fixed [list $input $output $net] { $fixed setDoNotTouch 1 }
        $copy setDoNotTouch 1
        puts "split_branches: [$inst getName] drove [llength $loads] loads, keeps $kept, [$copy getName] takes [llength $moved]"
        lappend copies $copy
    }
    return $copies
}

if {[llength [flow::clock_subtrees]]} {
    set regions [flow::clock_regions $clock(column_memories) $clock(band_gap)]
    flow::begin_routed_edits
    set copies [flow::split_branches $regions $clock(max_fanout)]
    if {[llength $copies]} {
        flow::update_parasitics routed
        foreach copy $copies { $copy setPlacementStatus FIRM }
    }
    global_route -end_incremental
}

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
        $clock(routed_lift) {rise fall}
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
