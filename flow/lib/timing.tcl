# ==============================================================================
# timing.tcl
# Clock and slack reports for each scene
# ==============================================================================

namespace eval flow {}

# One latency report and one table row of setup and hold for every mode and
# corner, since the timer's own summaries take the worst over all scenes.
proc flow::report_scenes {name} {
    global design
    set prefix $design(build)/reports/$name
    set table [open $prefix.timing w]
    puts $table [format "%-12s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach mode $design(modes) {
        foreach corner $::flow::corners {
            set scene ${mode}_$corner
            set handle [sta::find_scene $scene]
            report_clock_latency -scenes $scene -digits 3 > $prefix.latency.$scene
            report_checks -scenes $scene -path_delay max -group_path_count 5 -format end > $prefix.setup.$scene
            report_checks -scenes $scene -path_delay min -group_path_count 5 -format end > $prefix.hold.$scene
            puts $table [format "%-12s %10.3f %10.3f %10.3f %10.3f" $scene \
                {*}[lmap {kind side} {worst max total max worst min total min} {
                    if {$kind eq "worst"} {
                        sta::time_sta_ui [sta::worst_slack_scene $handle $side]
                    } else {
                        sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle $side]
                    }
                }]]
        }
    }
    close $table
    puts [exec cat $prefix.timing]
}

# ------------------------------------------------------------------------------
# Memory taps
# ------------------------------------------------------------------------------

# The flops that register a memory's read data, traced from its A_DOUT pins
# through the buffers and inverters that placement may have put in between.
proc flow::capture_flops {memory} {
    set flops {}
    foreach iterm [$memory getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set nets [list [$iterm getNet]]
        for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                if {$net eq "NULL"} continue
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set inst [$load getInst]
                    if {[$inst findITerm CLK] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
                        lappend flops $inst
                    } elseif {[regexp {_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                        foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend next [$out getNet] } }
                    }
                }
            }
            set nets $next
        }
    }
    return [lsort -unique $flops]
}

# Late arrivals, the worst over the scenes, of each memory clock pin and of
# its output flops, with the count of those flops on the memory's branch: on
# its own net, or on a leaf whose buffer that net drives.
proc flow::report_taps {name} {
    global design kit
    set taps [open $design(build)/reports/$name.taps w]
    puts $taps [format "%-34s %-24s %6s %10s %9s %9s" memory leaf sinks leaf_flops memory_ns flops_ns]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $kit(memory)} continue
        set flops [flow::capture_flops $inst]
        set net [[$inst findITerm A_CLK] getNet]
        set sinks [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
        set shared 0
        set total 0.0
        foreach flop $flops {
            set leaf [[$flop findITerm CLK] getNet]
            set feed NULL
            foreach iterm [$leaf getITerms] {
                if {![$iterm isOutputSignal]} continue
                foreach input [[$iterm getInst] getITerms] { if {[$input isInputSignal]} { set feed [$input getNet] } }
            }
            if {$leaf eq $net || $feed eq $net} { incr shared }
            set total [expr {$total + [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]}]
        }
        set memory_arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
        puts $taps [format "%-34s %-24s %6d %10d %9.3f %9.3f" [$inst getName] [$net getName] $sinks $shared \
            $memory_arrival [expr {$total / max(1, [llength $flops])}]]
    }
    close $taps
}

# ------------------------------------------------------------------------------
# Lane loop
# ------------------------------------------------------------------------------

# Nets of the lane loop: every net on a path from a loop register to a loop
# memory's address pins. They are kept from repair, so that hold delay goes
# on the branches ahead of the selects and never into the loop.
proc flow::loop_sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master isSequential]}
}

proc flow::hold_loop_nets {lanes memory pins registers delay_cells buffer} {
    set block [ord::get_db_block]
    set kept {}
    foreach lane $lanes {

        # Backward from the address pins to registers
        set inst [$block findInst $lane.$memory]
        if {$inst eq "NULL"} { error "hold_loop_nets: no memory $lane.$memory" }
        set behind [dict create]
        set stack {}
        foreach iterm [$inst getITerms] {
            if {[string match $pins [[$iterm getMTerm] getName]]} { lappend stack [$iterm getNet] }
        }
        set ends [llength $stack]
        while {[llength $stack]} {
            set net [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set cell [$iterm getInst]
                if {[flow::loop_sequential $cell] || [dict exists $behind [$cell getName]]} continue
                dict set behind [$cell getName] $cell
                foreach input [$cell getITerms] { if {[$input isInputSignal]} { lappend stack [$input getNet] } }
            }
        }

        # Forward from the loop registers, through cells behind the pins only
        set stack {}
        foreach cell [$block getInsts] {
            set name [$cell getName]
            if {![flow::loop_sequential $cell] || [$cell getMaster] eq [$inst getMaster]} continue
            foreach pattern $registers {
                if {[string match $lane.$pattern* $name]} {
                    foreach iterm [$cell getITerms] { if {[$iterm isOutputSignal]} { lappend stack [$iterm getNet] } }
                    break
                }
            }
        }
        set starts [llength $stack]
        set seen [dict create]
        set loop_cells [dict create]
        while {[llength $stack]} {
            set net [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            set onpath 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set cell [$iterm getInst]
                if {$cell eq $inst && [string match $pins [[$iterm getMTerm] getName]]} { set onpath 1 }
                if {![dict exists $behind [$cell getName]]} continue
                set onpath 1
                dict set loop_cells [$cell getName] $cell
                foreach output [$cell getITerms] { if {[$output isOutputSignal]} { lappend stack [$output getNet] } }
            }
            if {$onpath} {
                dict set seen [$net getName] 1
                lappend kept [$net getName]
            }
        }
        # Hold buffers that placement's repair put into the loop come out,
        # since the loop's hold is left to the clock (two on lane 1's address
        # in run49). Delay cells that placement used as buffers become plain
        # buffers, and no buffer of the loop may be sized into a delay cell
        # later.
        set swapped 0
        set removed 0
        dict for {name cell} $loop_cells {
            set master [[$cell getMaster] getName]
            if {[string match hold* $name] && ([string match *_buf_* $master] || [string match $delay_cells $master])} {
                flow::remove_buffer $cell
                incr removed
                continue
            }
            if {[string match $delay_cells $master]} {
                replace_cell $name $buffer
                incr swapped
            }
            if {[string match *_buf_* [[$cell getMaster] getName]]} { $cell setDoNotTouch 1 }
        }
        puts "hold_loop_nets: $lane: $ends address pins, $starts register outputs, [dict size $loop_cells] loop cells, $removed hold buffers removed, $swapped delay cells made buffers"
    }
    set kept [lmap name $kept {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        $net setDoNotTouch 1
        set name
    }]
    puts "hold_loop_nets: [llength $kept] nets kept from repair"
    return $kept
}

# Hold into a loop memory's address from a register outside the loop. Hold
# repair buffers only the endpoint's own net, which the loop keeps, and stops
# there (RSZ-0064). A delay cell goes instead on the path's last net ahead of
# the loop, before that path's load pin alone, until the endpoint has the
# margin. A path that starts at a loop register gets nothing and is reported.
proc flow::repair_loop_hold {lanes memory pins margin delay_cell limit} {
    set added 0
    foreach lane $lanes {
        foreach pin [get_pins $lane.$memory/$pins] {
            set name [get_full_name $pin]
            for {set round 0} {$round < $limit} {incr round} {
                set targets {}
                set loop_slack ""
                foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 50 \
                                  -endpoint_path_count 50 -unique_paths_to_endpoint] {
                    set slack [get_property $path slack]
                    if {$slack >= $margin} continue
                    set target ""
                    foreach point [get_property $path points] {
                        set sta_pin [get_property $point pin]
                        if {[get_property $sta_pin direction] ne "input"} continue
                        set net [[sta::sta_to_db_pin $sta_pin] getNet]
                        if {$net eq "NULL" || [$net isDoNotTouch]} break
                        set target [get_full_name $sta_pin]
                    }
                    if {$target eq ""} {
                        if {$loop_slack eq ""} { set loop_slack $slack }
                    } elseif {[lsearch -exact $targets $target] < 0} {
                        lappend targets $target
                        puts "repair_loop_hold: $name: [format %.3f $slack] ns, $delay_cell before $target"
                    }
                }
                if {$loop_slack ne "" && $round == 0} {
                    puts "repair_loop_hold: $name: [format %.3f $loop_slack] ns from a loop register, left to the clock"
                }
                if {![llength $targets]} break
                foreach target $targets {
                    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $target] \
                        -buffer_name loop_hold -net_name loop_hold
                    incr added
                }
            }
        }
    }
    return $added
}

# The clock of a loop memory: a buffer of its own beside the clock pin, fed
# from an ungated clock net (only buffers up to the root) under the fanout
# limit, with its driver on the pin's side of the memory. The memory's hold
# binds at the slow corner (a hold time of about 1.0 ns) as well as at the
# fast one, so each of the nearest candidates is tried, and the one that
# brings the pin within the lead window ahead of the lane's earliest loop
# register at both corners with the least lead at the slow corner is kept,
# since every ns of lead adds to the skew. A designed tree gives the memory
# a feed of its own (MEMORY_feed), which is then the only candidate, and
# with delay cells given a lead over the window is trimmed by them. Returns
# the net, the leads and that register.
proc flow::loop_memory_tap {lane registers memory buffer windows max_fanout tries {delays {}} {aim 0.0} {hold {}}} {
    set block [ord::get_db_block]
    set clock_pin [$memory findITerm A_CLK]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set box [$memory getBBox]
    set north [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2}]

    lassign [flow::loop_first $lane $registers] first_slow first_fast
    if {$first_slow eq ""} { error "loop_memory_tap: no loop register in $lane" }

    # Candidates by distance
    set candidates {}
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]]} continue
        set driver NULL
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { incr sinks }
        }
        if {$driver eq "NULL" || $sinks >= $max_fanout} continue
        lassign [[$driver getInst] getLocation] x y
        if {$north ? $y < [$box yMax] : $y > [$box yMin]} continue
        if {![flow::ungated [$driver getInst]]} continue
        lappend candidates [list $net [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    }
    set candidates [lrange [lsort -integer -index 1 $candidates] 0 [expr {$tries - 1}]]
    set feed [$block findNet [string map {. _} [$memory getName]]_feed]
    if {$feed ne "NULL"} { set candidates [list [list $feed 0]] }
    if {![llength $candidates]} { error "loop_memory_tap: no ungated clock net beside [$memory getName]" }

    # The memory's own buffer, tried on each candidate
    set name [string map {. _} [$memory getName]]_clock
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    $clock_pin connect $branch
    [$cell findITerm X] connect $branch
    $cell setLocation [expr {round($pin_x)}] [expr {$north ? [$box yMax] : [$box yMin] - [[$cell getMaster] getHeight]}]
    $cell setPlacementStatus PLACED
    lassign $windows slow_min slow_max fast_min fast_max
    set best ""
    foreach candidate $candidates {
        set net [lindex $candidate 0]
        [$cell findITerm A] connect $net
        estimate_parasitics -placement
        set pin [get_pins [$memory getName]/A_CLK]
        set lead_slow [expr {[lindex $first_slow 1] - [get_property $pin arrival_max_rise]}]
        set lead_fast [expr {[lindex $first_fast 1] - [get_property $pin arrival_min_rise]}]
        set short [expr {max(0.0, $slow_min - $lead_slow, $fast_min - $lead_fast)}]
        set long [expr {max(0.0, $lead_slow - $slow_max, $lead_fast - $fast_max)}]
        set miss [expr {[llength $delays] ? $short : max($short, $long)}]
        if {$best eq "" || $miss < [lindex $best 1] || ($miss == [lindex $best 1] && $lead_slow < [lindex $best 2])} {
            set best [list $net $miss $lead_slow $lead_fast]
        }
        [$cell findITerm A] disconnect
    }
    lassign $best net miss lead_slow lead_fast
    [$cell findITerm A] connect $net

    if {[llength $delays] && $miss == 0.0} {
        lassign [flow::trim_loop_lead $lane $registers $memory $windows $delays $aim placement {*}$hold] lead_slow lead_fast
    }
    set miss [expr {max(0.0, $slow_min - $lead_slow, $lead_slow - $slow_max, $fast_min - $lead_fast, $lead_fast - $fast_max)}]
    if {$miss > 0.0} { puts "loop_memory_tap: [$memory getName] misses its lead window by [format %.3f $miss] ns" }
    return [list $net $lead_slow $lead_fast [lindex $first_slow 0] [lindex $first_fast 0]]
}

# The lane's earliest loop register at the slow and at the fast corner, each
# as {name arrival}.
proc flow::loop_first {lane registers} {
    set first_slow ""
    set first_fast ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![flow::loop_sequential $inst] || [[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        foreach pattern $registers {
            if {![string match $lane.$pattern* $name]} continue
            set pin [get_pins $name/CLK]
            set slow [get_property $pin arrival_max_rise]
            set fast [get_property $pin arrival_min_rise]
            if {$first_slow eq "" || $slow < [lindex $first_slow 1]} { set first_slow [list $name $slow] }
            if {$first_fast eq "" || $fast < [lindex $first_fast 1]} { set first_fast [list $name $fast] }
            break
        }
    }
    list $first_slow $first_fast
}

# Worst hold slack at a loop memory's address pins on paths from the lane's
# loop registers, which no delay cell may mend.
proc flow::loop_hold_slack {lane registers memory pins} {
    set starts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![flow::loop_sequential $inst] || [[$inst getMaster] isBlock]} continue
        foreach pattern $registers {
            if {[string match $lane.$pattern* [$inst getName]]} { lappend starts [$inst getName]/CLK; break }
        }
    }
    set worst 1e9
    foreach path [find_timing_paths -path_delay min -from [get_pins $starts] -to [get_pins [$memory getName]/$pins] \
                      -group_path_count 4] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Delay cells ahead of a loop memory's own clock buffer take a lead that is
# longer than needed down towards the aim at the slow corner, while both
# leads stay within their windows' lower ends and hold from the loop
# registers keeps the given slack. A cell that breaks one of these comes
# out again and only shorter ones are tried. Returns the leads.
proc flow::trim_loop_lead {lane registers memory windows delays aim parasitics {pins A_ADDR*} {slack 0.0}} {
    set block [ord::get_db_block]
    lassign $windows slow_min slow_max fast_min fast_max
    lassign [flow::loop_first $lane $registers] first_slow first_fast
    set name [string map {. _} [$memory getName]]_clock
    set pin [get_pins [$memory getName]/A_CLK]
    set lead_slow [expr {[lindex $first_slow 1] - [get_property $pin arrival_max_rise]}]
    set lead_fast [expr {[lindex $first_fast 1] - [get_property $pin arrival_min_rise]}]
    while {$lead_slow > $aim} {
        set delay_cell ""
        set longest 0.0
        foreach {candidate delay} $delays {
            if {$delay <= $lead_slow - $aim && $delay > $longest} {
                set delay_cell $candidate
                set longest $delay
            }
        }
        if {$delay_cell eq ""} break
        set added [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name/A] -buffer_name ${name}_delay -net_name ${name}_delay]
        flow::update_parasitics $parasitics
        set new_slow [expr {[lindex $first_slow 1] - [get_property $pin arrival_max_rise]}]
        set new_fast [expr {[lindex $first_fast 1] - [get_property $pin arrival_min_rise]}]
        if {$new_fast >= $fast_min && $new_slow >= $slow_min && [flow::loop_hold_slack $lane $registers $memory $pins] >= $slack} {
            set lead_slow $new_slow
            set lead_fast $new_fast
            continue
        }
        flow::remove_buffer [$block findInst [get_full_name $added]]
        flow::update_parasitics $parasitics
        set delays [concat {*}[lmap {candidate delay} $delays { if {$delay >= $longest} continue; list $candidate $delay }]]
    }
    puts "trim_loop_lead: [$memory getName] leads by [format %.3f $lead_slow] ns slow, [format %.3f $lead_fast] ns fast,\
        hold from the loop [format %.3f [flow::loop_hold_slack $lane $registers $memory $pins]] ns"
    list $lead_slow $lead_fast
}

# A clock buffer fed from the clock pin through buffers and delay cells alone.
proc flow::ungated {inst {port clk}} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {![regexp {_(buf|dlygate)} [[$inst getMaster] getName]]} { return 0 }
        set input NULL
        foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set input $iterm } }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set net [$input getNet]
        if {[llength [$net getBTerms]]} { return [expr {[[lindex [$net getBTerms] 0] getName] eq $port}] }
        set inst NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set inst [$iterm getInst] } }
        if {$inst eq "NULL"} { return 0 }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Clock regions
# ------------------------------------------------------------------------------

# Columns are the x extents of the memories that match a pattern, bands the
# core's strips below, between and above their rows where rows stand more
# than gap um apart. Both in database units, west to east and south to north.
proc flow::clock_regions {pattern gap} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set columns {}
    set rows {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        lappend columns [list [$box xMin] [$box xMax]]
        lappend rows [list [$box yMin] [$box yMax]]
    }
    set columns [lsort -unique -integer -index 0 $columns]
    set rows [lsort -unique -integer -index 0 $rows]
    set core [$block getCoreArea]
    set bands {}
    set bottom [$core yMin]
    foreach row $rows {
        lassign $row low high
        if {$low - $bottom > $gap * $dbu} { lappend bands [list $bottom $low] }
        set bottom [expr {max($bottom, $high)}]
    }
    lappend bands [list $bottom [$core yMax]]
    list $columns $bands
}

proc flow::nearest_interval {intervals value} {
    set best 0
    set distance ""
    set index 0
    foreach interval $intervals {
        lassign $interval low high
        set gap [expr {$value < $low ? $low - $value : ($value > $high ? $value - $high : 0)}]
        if {$distance eq "" || $gap < $distance} {
            set best $index
            set distance $gap
        }
        incr index
    }
    return $best
}

# Region of a point as {band column}, by the nearest band and column.
proc flow::clock_region {regions x y} {
    lassign $regions columns bands
    list [flow::nearest_interval $bands $y] [flow::nearest_interval $columns $x]
}

# ------------------------------------------------------------------------------
# Latency by branch
# ------------------------------------------------------------------------------

# The clock gate behind a sink's clock pin, through buffers and inverters,
# or NULL for an ungated sink.
proc flow::gate_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} { return $inst }
        set net NULL
        foreach input [$inst getITerms] { if {[$input isInputSignal]} { set net [$input getNet] } }
    }
    return NULL
}

# Late arrivals at the slow corner, taken back to nominal by the late
# derate, for the designed nodes, each region's ungated sinks, each gated
# subtree and each memory.
proc flow::report_branches {name regions derate memory} {
    global design
    set block [ord::get_db_block]
    set groups [dict create]
    set gates [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $memory} {
            set pin [get_pins [$inst getName]/A_CLK]
            dict lappend groups "memory [$inst getName]" [expr {[get_property $pin arrival_max_rise] / $derate}]
            continue
        }
        if {![$master isSequential] || [$inst findITerm GCLK] ne "NULL"} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_property $clock name }]
        if {$arrival eq "" || "clk" ni $clocks} continue
        set arrival [expr {$arrival / $derate}]
        lassign [$iterm getAvgXY] found x y
        lassign [flow::clock_region $regions $x $y] band column
        set gate [flow::gate_of $iterm]
        if {$gate eq "NULL"} {
            dict lappend groups "ungated band $band column $column" $arrival
        } else {
            dict lappend groups "gated [$gate getName]" $arrival
            dict set gates [$gate getName] $gate
        }
    }
    set report [open $design(build)/reports/$name.branches w]
    puts $report [format "%-60s %6s %9s %9s %9s" branch sinks first_ns last_ns spread_ns]
    foreach inst [$block getInsts] {
        if {![string match clock_* [$inst getName]]} continue
        set pin [get_pins [$inst getName]/A]
        puts $report [format "%-60s %6d %9.3f" "node [$inst getName]" 1 [expr {[get_property $pin arrival_max_rise] / $derate}]]
    }
    dict for {gate inst} $gates {
        set pin [get_pins $gate/CLK]
        puts $report [format "%-60s %6d %9.3f" "gate $gate" 1 [expr {[get_property $pin arrival_max_rise] / $derate}]]
    }
    set all {}
    foreach group [lsort [dict keys $groups]] {
        set values [dict get $groups $group]
        lappend all {*}$values
        set first [tcl::mathfunc::min {*}$values]
        set last [tcl::mathfunc::max {*}$values]
        puts $report [format "%-60s %6d %9.3f %9.3f %9.3f" $group [llength $values] $first $last [expr {$last - $first}]]
    }
    set first [tcl::mathfunc::min {*}$all]
    set last [tcl::mathfunc::max {*}$all]
    puts $report [format "%-60s %6d %9.3f %9.3f %9.3f" "every sink" [llength $all] $first $last [expr {$last - $first}]]
    close $report
}

# ------------------------------------------------------------------------------
# Subtree balance
# ------------------------------------------------------------------------------

# A designed tree marks each subtree with a root buffer named clock_root*.
# Returns {clock pin registers} for each: the root's input pin, where
# balance cells go, and the register clock pins below it.
proc flow::clock_subtrees {} {
    set subtrees {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_root* [$inst getName]]} continue
        set pins {}
        set stack [list [[$inst findITerm X] getNet]]
        while {[llength $stack]} {
            set net [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[string match *_buf_* [[$load getMaster] getName]]} {
                    lappend stack [[$load findITerm X] getNet]
                } elseif {[[$load getMaster] isSequential] && [$load findITerm GCLK] eq "NULL"} {
                    lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
        if {![llength $pins]} continue
        set clocks [lmap clock [get_property [lindex $pins 0] clocks] { get_property $clock name }]
        lappend subtrees [list [lindex $clocks 0] [$inst getName]/A $pins]
    }
    return $subtrees
}

# ------------------------------------------------------------------------------
# Parasitics of edits
# ------------------------------------------------------------------------------

# Each corner reads the nominal extraction with its own wire capacitance, as
# sign-off does, so that edits on the routed design are judged at the slow
# corner's wire load.
proc flow::read_extracted {name} {
    global design kit
    extract_parasitics -ext_model_file $kit(rc_rules)
    write_spef $design(build)/$name.spef
    foreach corner $::flow::corners {
        exec python3 scripts/scale_spef.py $design(build)/$name.spef $design(build)/$name.$corner.spef $kit(wire_cap,$corner)
        read_spef -name $corner $design(build)/$name.$corner.spef
    }
}

# Edits of a routed design are legalized, routed by an incremental global
# route and a detailed route of the changed nets, and extracted again. The
# incremental session that begin_routed_edits opens is closed by each round
# and opened again, and global_route -end_incremental closes the last.
proc flow::begin_routed_edits {} {
    global_route -start_incremental
}

proc flow::route_edits {} {
    global route
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) \
        -droute_time_limit $route(repair_time_limit_s)
    global_route -start_incremental
}

proc flow::update_parasitics {parasitics} {
    if {$parasitics ne "routed"} {
        estimate_parasitics -$parasitics
        return
    }
    flow::route_edits
    flow::read_extracted $::flow::stage
}

# The latest arrival over the pins on the edges given.
proc flow::latest {pins {edges rise}} {
    tcl::mathfunc::max {*}[lmap pin $pins {
        tcl::mathfunc::max {*}[lmap edge $edges { get_property $pin arrival_max_$edge }]
    }]
}

# The latest arrival over the pins on each edge given, as a list in the
# edges' order.
proc flow::latest_by_edge {pins edges} {
    lmap edge $edges { flow::latest $pins $edge }
}

# Undoes insert_buffer: the cell's loads go back to its input net.
proc flow::remove_buffer {inst} {
    set before [[$inst findITerm A] getNet]
    set after [[$inst findITerm X] getNet]
    foreach iterm [$after getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $before }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $after
}

# Each subtree's latest register is brought up to the latest of its clock,
# one cell ahead of its root in each round. Cells are listed with the delay
# that each is taken to add, and each round takes the mean of what they
# added. A cell that takes a subtree past the target comes out again, and
# that subtree then takes only shorter cells. Parasitics are estimated from
# placement or from the global routes, or extracted from the routed wires.
# A lift raises the target above the latest, so that every subtree, the
# latest among them, takes at least one cell where the least cell is coarser
# than the tolerance. Each edge given has its own target, a subtree's gap is
# the least over its edges and a cell comes out again if it takes any edge
# past its target. Balanced on rising edges alone, a subtree whose cells are
# slower falling ended 0.03 ns past the latest rising edge (0.532 / 0.567 ns
# of skew with derates, run25); one target over both edges lifted the whole
# clock (0.594 / 0.516 ns, run26), and a rising target held against both
# edges took every cell out again, since falling edges run later.
proc flow::balance_subtrees {parasitics tolerance rounds cells {lift 0.0} {edges rise}} {
    set block [ord::get_db_block]
    set subtrees [flow::clock_subtrees]
    set delays [dict create {*}$cells]
    set limits [lrepeat [llength $subtrees] 1e9]
    set targets [dict create]
    set arrivals [lmap subtree $subtrees { flow::latest_by_edge [lindex $subtree 2] $edges }]
    foreach subtree $subtrees arrival $arrivals {
        set name [lindex $subtree 0]
        if {![dict exists $targets $name]} { dict set targets $name [lrepeat [llength $edges] -1e9] }
        dict set targets $name [lmap old [dict get $targets $name] new $arrival { expr {max($old, $new + $lift)} }]
    }
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        set inserted {}
        set index -1
        foreach subtree $subtrees arrival $arrivals {
            incr index
            set gap [tcl::mathfunc::min {*}[lmap target [dict get $targets [lindex $subtree 0]] edge_arrival $arrival { expr {$target - $edge_arrival} }]]
            if {$gap <= $tolerance} continue
            set cell ""
            set longest 0
            dict for {candidate delay} $delays {
                if {$delay <= $gap + $tolerance && $delay < [lindex $limits $index] && $delay > $longest} {
                    set cell $candidate
                    set longest $delay
                }
            }
            if {$cell eq ""} continue
            set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lindex $subtree 1]] -buffer_name balance -net_name balance]
            lappend inserted $index $arrival $cell [$block findInst [get_full_name $buffer]]
        }
        flow::update_parasitics $parasitics

        set sums [dict create]
        set removed 0
        foreach {index arrival cell inst} $inserted {
            set subtree [lindex $subtrees $index]
            set now [flow::latest_by_edge [lindex $subtree 2] $edges]
            dict lappend sums $cell [expr {[lindex $now 0] - [lindex $arrival 0]}]
            set over [tcl::mathfunc::max {*}[lmap target [dict get $targets [lindex $subtree 0]] edge_now $now { expr {$edge_now - $target} }]]
            if {$over > $tolerance} {
                flow::remove_buffer $inst
                lset limits $index [dict get $delays $cell]
                incr removed
            } else {
                incr added
            }
        }
        dict for {cell values} $sums {
            dict set delays $cell [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
        if {$removed} { flow::update_parasitics $parasitics }
        puts "balance_subtrees: round $round, [expr {[llength $inserted] / 4}] of [llength $subtrees] subtrees early, $removed cells taken out"
        if {![llength $inserted]} break
        set arrivals [lmap subtree $subtrees { flow::latest_by_edge [lindex $subtree 2] $edges }]
    }
    puts "balance_subtrees: $added cells, latest registers at [join [lmap {name arrival} $targets { format "%s %s ns" $name [join [lmap value $arrival { format %.3f $value }] /] }] {, }]"
    return $added
}

