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
                lappend kept $net
            }
        }
        # Delay cells that placement used as buffers become plain buffers,
        # and no buffer of the loop may be sized into a delay cell later.
        set swapped 0
        dict for {name cell} $loop_cells {
            if {[string match $delay_cells [[$cell getMaster] getName]]} {
                replace_cell $name $buffer
                incr swapped
            }
            if {[string match *_buf_* [[$cell getMaster] getName]]} { $cell setDoNotTouch 1 }
        }
        puts "hold_loop_nets: $lane: $ends address pins, $starts register outputs, [dict size $loop_cells] loop cells, $swapped delay cells made buffers"
    }
    foreach net $kept { $net setDoNotTouch 1 }
    puts "hold_loop_nets: [llength $kept] nets kept from repair"
    return $kept
}
