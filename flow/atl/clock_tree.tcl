# ==============================================================================
# clock_tree.tcl
# Designed clock distribution of block atl
# ==============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set root   [$block findNet clk]

proc um {value} { expr {round($value * [[ord::get_db_block] getDefUnits])} }

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

set regions [flow::clock_regions $clock(column_memories) $clock(band_gap)]
lassign $regions columns bands
if {[llength $columns] != 3 || [llength $bands] != 3} {
    error "clock_tree: [llength $columns] columns and [llength $bands] bands, the tree is laid out for 3 and 3"
}
set channels {}
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    lappend channels [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
}
set middle_y [expr {([lindex $bands 1 0] + [lindex $bands 1 1]) / 2}]
set centre_x [expr {([lindex $columns 1 0] + [lindex $columns 1 1]) / 2}]

# ------------------------------------------------------------------------------
# Sinks by region
# ------------------------------------------------------------------------------

# Register clock pins on the root net go to their region's flop tap, clock
# gates to their region's gate tap. A gate whose registers lie in several
# regions is copied, one copy for each region that holds at least
# gate_split of them, and smaller groups join the nearest copy, so that each
# gate drives a compact subtree from the centroid of its own registers.
set flops [dict create]
set gates {}
foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
        lappend gates $inst
        continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend flops [flow::clock_region $regions $x $y] $iterm
}

set gate_groups [dict create]
set copies 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set groups [dict create]
    foreach point [flow::load_points $output] {
        lassign $point iterm x y
        dict lappend groups [flow::clock_region $regions $x $y] $point
    }
    set kept [dict filter $groups script {region points} { expr {[llength $points] >= $clock(gate_split)} }]
    if {![dict size $kept]} {
        set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
            [dict map {region points} $groups { llength $points }]] 0]
        set kept [dict create $largest [dict get $groups $largest]]
    }
    dict for {region points} $groups {
        if {[dict exists $kept $region]} continue
        lassign [flow::centre $points] x y
        set best ""
        dict for {other members} $kept {
            lassign [flow::centre $members] other_x other_y
            set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $other $distance] }
        }
        dict lappend kept [lindex $best 0] {*}$points
    }

    # The largest group keeps the gate, the others get copies.
    set order [lsort -integer -decreasing -stride 2 -index 1 [dict map {region points} $kept { llength $points }]]
    set first 1
    foreach {region count} $order {
        set points [dict get $kept $region]
        if {$first} {
            set cell $gate
            set net $output
            set first 0
        } else {
            set suffix "_r[join $region {}]"
            set cell [odb::dbInst_create $block [$gate getMaster] [$gate getName]$suffix]
            set net [odb::dbNet_create $block [$output getName]$suffix]
            $net setSigType CLOCK
            foreach pin [$gate getITerms] {
                set name [[$pin getMTerm] getName]
                set input [$pin getNet]
                if {![$pin isInputSignal] || $name eq "CLK" || $input eq "NULL"} continue
                set fixed [$input isDoNotTouch]
                $input setDoNotTouch 0
                [$cell findITerm $name] connect $input
                $input setDoNotTouch $fixed
            }
            [$cell findITerm GCLK] connect $net
            foreach point $points {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        lassign [flow::centre $points] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        dict lappend gate_groups $region $cell
    }
}
puts "clock_tree: [llength $gates] clock gates, $copies copies by region"

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# Buffers are placed along the path from the clock pin east through the
# south band to the western inner channel, north to the middle band and
# east to the centre, about trunk_step apart.
proc clock_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y - $height / 2)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

proc drive {inst net} { [$inst findITerm A] connect $net }

set pin_y [[[$block findBTerm clk] getBBox] yMin]
set core [$block getCoreArea]
set start_x [expr {[$core xMin] + [um 10]}]
set path [list [list $start_x $pin_y] [list [lindex $channels 0] $pin_y] \
    [list [lindex $channels 0] $middle_y] [list $centre_x $middle_y]]
set length 0
foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set stages [expr {max(1, round($length / double([um $clock(trunk_step)])))}]
set trunk {}
for {set index 0} {$index < $stages} {incr index} {
    set along [expr {$index * $length / double($stages)}]
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set step [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        if {$along <= $step} {
            set share [expr {$step ? $along / $step : 0}]
            set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
            set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
            break
        }
        set along [expr {$along - $step}]
    }
    lappend trunk [clock_buffer clock_trunk_$index $clock(trunk_buffer) $x $y]
}
set centre [clock_buffer clock_centre $clock(trunk_buffer) $centre_x $middle_y]
lappend trunk $centre

# The root net keeps only the first trunk buffer.
foreach iterm [$root getITerms] { $iterm disconnect }
drive [lindex $trunk 0] $root
foreach from [lrange $trunk 0 end-1] to [lrange $trunk 1 end] {
    drive $to [[$from findITerm X] getNet]
}

# ------------------------------------------------------------------------------
# Top tree
# ------------------------------------------------------------------------------

# The centre drives one buffer in each inner channel, and each of those the
# taps of the regions beside it. The middle column's regions are shared
# between the channels so that both carry about as many sinks.
set sinks_of [dict create]
foreach band {0 1 2} {
    foreach column {0 1 2} {
        set count 0
        if {[dict exists $flops [list $band $column]]} { incr count [llength [dict get $flops [list $band $column]]] }
        if {[dict exists $gate_groups [list $band $column]]} {
            foreach gate [dict get $gate_groups [list $band $column]] {
                incr count [llength [flow::load_points [[$gate findITerm GCLK] getNet]]]
            }
        }
        dict set sinks_of [list $band $column] $count
    }
}
set best ""
for {set choice 0} {$choice < 8} {incr choice} {
    set west 0
    set east 0
    foreach band {0 1 2} {
        incr west [dict get $sinks_of [list $band 0]]
        incr east [dict get $sinks_of [list $band 2]]
        if {($choice >> $band) & 1} {
            incr east [dict get $sinks_of [list $band 1]]
        } else {
            incr west [dict get $sinks_of [list $band 1]]
        }
    }
    if {$best eq "" || abs($west - $east) < [lindex $best 1]} { set best [list $choice [expr {abs($west - $east)}]] }
}
set middle_side [lindex $best 0]

# A region's ungated registers and its gates hang on two taps of their own
# at the region's centroid, so that the gates' branch can be timed apart.
proc region_taps {name source flops gates} {
    global clock
    set points {}
    foreach iterm $flops {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
    }
    foreach gate $gates { lappend points [list $gate {*}[$gate getLocation]] }
    if {![llength $points]} { return {} }
    lassign [flow::centre $points] x y
    set nets {}
    if {[llength $flops]} {
        set tap [clock_buffer ${name}_flops $clock(tap_buffer) $x $y]
        drive $tap $source
        foreach iterm $flops { $iterm connect [[$tap findITerm X] getNet] }
        lappend nets [[$tap findITerm X] getNet]
    }
    if {[llength $gates]} {
        set tap [clock_buffer ${name}_gates $clock(tap_buffer) $x $y]
        drive $tap $source
        foreach gate $gates { [$gate findITerm CLK] connect [[$tap findITerm X] getNet] }
        lappend nets [[$tap findITerm X] getNet]
    }
    return $nets
}

set fixed_nets [lmap inst $trunk { [$inst findITerm X] getNet }]
set taps {}
foreach side {0 1} {
    set channel [lindex $channels $side]
    set branch [clock_buffer clock_side_$side $clock(trunk_buffer) $channel $middle_y]
    drive $branch [[$centre findITerm X] getNet]
    lappend fixed_nets [[$branch findITerm X] getNet]
    foreach band {0 1 2} {
        set region_columns [expr {$side == 0 ? 0 : 2}]
        if {(($middle_side >> $band) & 1) == $side} { lappend region_columns 1 }
        set node $branch
        foreach column $region_columns {
            set region [list $band $column]
            set region_flops [expr {[dict exists $flops $region] ? [dict get $flops $region] : {}}]
            set region_gates [expr {[dict exists $gate_groups $region] ? [dict get $gate_groups $region] : {}}]
            lappend taps {*}[region_taps clock_tap_[join $region {}] [[$node findITerm X] getNet] $region_flops $region_gates]
            dict set region_source $region [[$node findITerm X] getNet]
        }
    }
}

# Each loop memory gets a feed of its own from the channel buffer of its
# region, which its memory tap then delays to the lead that hold needs, so
# that no leaf of the registers' tree carries the memory's wire.
foreach lane $clock(loop_lanes) {
    set memory [$block findInst $lane.$clock(loop_memory)]
    lassign [[$memory findITerm A_CLK] getAvgXY] found x y
    set source [dict get $region_source [flow::clock_region $regions $x $y]]
    set driver [lindex [lmap iterm [$source getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    lassign [[$driver getInst] getLocation] source_x source_y
    set feed [clock_buffer clock_loop_$lane $clock(trunk_buffer) $source_x $source_y]
    drive $feed $source
    [[$feed findITerm X] getNet] rename [string map {. _} [$memory getName]]_feed
}

# Every other clock gets the taps of one region at its pin.
foreach clock_port $clock(other_ports) {
    set net [[$block findBTerm $clock_port] getNet]
    set port_flops {}
    set port_gates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
            lappend port_gates [$iterm getInst]
        } else {
            lappend port_flops $iterm
        }
    }
    foreach iterm [concat $port_flops [lmap gate $port_gates { $gate findITerm CLK }]] { $iterm disconnect }
    lappend taps {*}[region_taps clock_tap_$clock_port $net $port_flops $port_gates]
    if {[llength $port_gates]} { dict set gate_groups $clock_port $port_gates }
}

puts "clock_tree: [llength $trunk] trunk buffers, [llength $taps] tap nets, middle column shared as $middle_side"

# ------------------------------------------------------------------------------
# Placement of the designed buffers
# ------------------------------------------------------------------------------

# The designed buffers and the gates are legalized once and then fixed, so
# that the tree below and later repairs leave them where they are.
detailed_placement
set designed {}
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} { lappend designed $inst }
}
foreach inst $designed { $inst setPlacementStatus FIRM }
foreach gates_here [dict values $gate_groups] { foreach gate $gates_here { $gate setPlacementStatus FIRM } }

# The wide rule stops at the centre. The channel nets to the taps keep the
# default rule, since the inner channels' mouths at word 0 have no tracks
# to spare (9 overflowing edges there with the rule on them). The trunk
# keeps the clock layers: held to Metal4 and Metal5 it left one edge over
# at lane 0's channel mouth.
create_ndr -name clock_trunk -width $clock(trunk_width) -spacing $clock(trunk_spacing)
foreach inst $trunk { assign_ndr -ndr clock_trunk -net [[[$inst findITerm X] getNet] getName] }
foreach inst $designed { set_dont_touch [get_cells [$inst getName]] }
foreach net $fixed_nets { set_dont_touch [get_nets [$net getName]] }

# ------------------------------------------------------------------------------
# Leaves
# ------------------------------------------------------------------------------

# The tree builder works only below the ungated taps and below the gates'
# own buffers. A gate tap reaches its gates through a plain fanout tree.
set leaf_nets {}
set gate_buffers 0
foreach net $taps {
    if {[string match *_gates_net [$net getName]]} {
        incr gate_buffers [flow::build_fanout_tree $net $clock(gate_tree_buffer) $clock(max_fanout) [string map {_net ""} [$net getName]]]
    } else {
        lappend leaf_nets $net
    }
}

# Each gate drives a strong buffer beside it, since the gate cell itself is
# weak, and the builder works below that buffer.
foreach gates_here [dict values $gate_groups] {
    foreach gate $gates_here {
        lassign [$gate getLocation] x y
        set root_buffer [insert_buffer -buffer_cell $clock(tap_buffer) -net [get_nets [[[$gate findITerm GCLK] getNet] getName]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_root -net_name clock_root]
        lappend leaf_nets [[[$block findInst [get_full_name $root_buffer]] findITerm X] getNet]
        incr gate_buffers
    }
}
puts "clock_tree: $gate_buffers buffers ahead of the gates and after them"
detailed_placement

clock_tree_synthesis -clk_nets [lmap net $leaf_nets { $net getName }] \
    -root_buf $clock(tap_buffer) -buf_list $clock(buffers) -sink_clustering_enable -balance_levels \
    -sink_clustering_size $clock(cluster_size) -sink_clustering_max_diameter $clock(cluster_width) \
    {*}[flow::hook clock_tree_options $clock(max_skew)]

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# The builder balances each net's tree alone, so the subtrees end between
# 0.4 and 1.0 ns below their taps. A strong root buffer after each flop tap
# marks the subtree like those after the gates, and the subtrees are then
# balanced by cells ahead of their roots.
foreach net $taps {
    if {![string match *_flops_net [$net getName]]} continue
    set tap [[lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getInst]
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    lassign [$tap getLocation] x y
    insert_buffer -buffer_cell $clock(tap_buffer) -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_root -net_name clock_root
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
flow::balance_subtrees placement $clock(balance_tolerance) $clock(balance_rounds) $clock(balance_cells)
unset_propagated_clock [all_clocks]
