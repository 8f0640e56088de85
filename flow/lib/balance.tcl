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
# Reset tree roots
# ------------------------------------------------------------------------------

# A synchronized reset's bypass multiplexer drives the first buffers of its
# tree. The status reset's mux2_1 drove six buf_8 inputs up to 90 um away
# and left 0.506 ns of slew on the routed wires of run47, over the trees'
# limit of resets(max_slew). A root whose loads see more than nine tenths
# of the limit at the slow corner takes the next drive strength of its own
# function, so that the tree and its wires stay as they are.
proc flow::stronger_master {master} {
    if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> stem drive]} { return NULL }
    foreach step {2 4 8 16} {
        if {$step <= $drive} continue
        set stronger [[ord::get_db] findMaster ${stem}_$step]
        if {$stronger ne "NULL"} { return $stronger }
    }
    return NULL
}

proc flow::strengthen_tree_roots {names limit} {
    set block [ord::get_db_block]
    set changed 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "strengthen_tree_roots: no reset synchronizer $name" }
        set net [[$inst findITerm X] getNet]
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set slew [get_property [get_pins [$iterm getName]] slew_max]
            if {$slew eq "" || $slew eq "INF"} { error "strengthen_tree_roots: no slew at [$iterm getName]" }
            set worst [expr {max($worst, $slew)}]
        }
        if {$worst <= 0.9 * $limit} continue
        set stronger [flow::stronger_master [$inst getMaster]]
        if {$stronger eq "NULL"} { error "strengthen_tree_roots: $name ([[$inst getMaster] getName]) has [format %.3f $worst] ns of slew on its loads and no stronger twin" }
        set fixed [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $stronger
        $inst setDoNotTouch $fixed
        puts "strengthen_tree_roots: $name drove [format %.3f $worst] ns of slew, now [$stronger getName]"
        incr changed
    }
    return $changed
}

flow::begin_routed_edits
if {[flow::strengthen_tree_roots $resets(synchronizers) $resets(max_slew)]} {
    flow::update_parasitics routed
}
global_route -end_incremental

# ------------------------------------------------------------------------------
# Subtrees and loop memories
# ------------------------------------------------------------------------------

# The subtrees drift apart by about 0.1 ns between the global routes and the
# extracted wires, so they are balanced once more on the routed design. The
# loop memories' leads must be trimmed in the same step, since the balance
# moves their loop registers later and leaves the memories behind (0.743 ns
# of skew in run17's trial without it).
#
# The trim only delays a memory. Where the balance leaves a lane's loop
# registers earlier than its memory allows, hold from the loop falls under
# its slack, and no delay may go on the loop's data paths. The registers
# that launch those paths then take a clock buffer of their own on their
# leaf (at most fanout registers each), which starts them later. In a trial
# of run48 without this step (run48a) the balance left lane 0 with 0.020 ns
# of hold from four bits of u_list.held_word, the next start 0.09 ns
# further off.
proc flow::lift_loop_starts {lane registers memory pins slack cell fanout rounds {strict 1}} {
    set block [ord::get_db_block]
    for {set round 0} {$round < $rounds} {incr round} {
        set hold [flow::loop_hold_slack $lane $registers $memory $pins]
        if {$hold >= $slack} break
        set starts {}
        foreach inst [$block getInsts] {
            if {![flow::loop_sequential $inst] || [[$inst getMaster] isBlock]} continue
            foreach pattern $registers {
                if {[string match $lane.$pattern* [$inst getName]]} { lappend starts [$inst getName]/CLK; break }
            }
        }
        set short [dict create]
        foreach path [find_timing_paths -path_delay min -from [get_pins $starts] -to [get_pins [$memory getName]/$pins] \
                          -group_path_count 256 -endpoint_path_count 16] {
            if {[get_property $path slack] >= $slack} continue
            set start [get_full_name [get_property $path startpoint]]
            set inst [$block findInst [string range $start 0 [expr {[string last / $start] - 1}]]]
            set clock_pin [$inst findITerm CLK]
            dict lappend short [[$clock_pin getNet] getName] [$clock_pin getName]
        }
        set added {}
        dict for {leaf pins_on_leaf} $short {
            set pins_on_leaf [lsort -unique $pins_on_leaf]
            for {set first 0} {$first < [llength $pins_on_leaf]} {incr first $fanout} {
                set group [lrange $pins_on_leaf $first [expr {$first + $fanout - 1}]]
                set name [string map {. _} $lane]_loop_lift
                lappend added [insert_buffer -buffer_cell $cell -load_pins [get_pins $group] -buffer_name $name -net_name $name]
                puts "lift_loop_starts: $lane round $round, [llength $group] registers on $leaf lifted ([join $group { }])"
            }
        }
        if {![llength $added]} {
            if {$strict} { error "lift_loop_starts: $lane has [format %.3f $hold] ns of hold from the loop and no start under $slack ns" }
            break
        }
        foreach inst $added { [$block findInst [get_full_name $inst]] setDoNotTouch 1 }
        flow::update_parasitics routed
    }
    set hold [flow::loop_hold_slack $lane $registers $memory $pins]
    puts "lift_loop_starts: $lane hold from the loop [format %.3f $hold] ns"
    if {$hold < $slack && $strict} { error "lift_loop_starts: $lane still has [format %.3f $hold] ns of hold from the loop after $rounds rounds" }
}

if {[llength [flow::clock_subtrees]]} {
    flow::begin_routed_edits
    flow::balance_subtrees routed $clock(balance_tolerance) $clock(balance_rounds) $clock(routed_cells) \
        $clock(routed_lift) {rise fall}
    foreach lane $clock(loop_lanes) {
        flow::lift_loop_starts $lane $clock(loop_registers) [[ord::get_db_block] findInst $lane.$clock(loop_memory)] \
            $clock(loop_pins) [expr {$clock(loop_hold_slack) + $clock(loop_trim_room)}] $clock(loop_lift_cell) \
            $clock(max_fanout) $clock(loop_trim_lifts) 0
        flow::trim_loop_lead $lane $clock(loop_registers) [[ord::get_db_block] findInst $lane.$clock(loop_memory)] \
            $clock(loop_lead) $clock(routed_loop_delays) $clock(routed_loop_aim) routed $clock(loop_pins) $clock(loop_hold_slack)
    }
    foreach lane $clock(loop_lanes) {
        flow::lift_loop_starts $lane $clock(loop_registers) [[ord::get_db_block] findInst $lane.$clock(loop_memory)] \
            $clock(loop_pins) $clock(loop_hold_slack) $clock(loop_lift_cell) $clock(max_fanout) $clock(loop_lift_rounds)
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
