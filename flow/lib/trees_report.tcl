# ==============================================================================
# trees_report.tcl
# Worst slew on each reset and test-port tree
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/trees.tcl

flow::begin trees
flow::read_kit slow
flow::load final

# The test ports are held by case analysis in both modes, which leaves their
# nets without a slew. This session reads no constraints, so every tree is
# timed as sign-off's electrical check sees it, at the slow corner's wire load.
read_spef $design(build)/final.slow.spef

set block [ord::get_db_block]
set roots {}
foreach name $resets(synchronizers) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "trees: no reset synchronizer $name" }
    lappend roots $name [[$inst findITerm X] getNet]
}
foreach name $resets(ports) {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "trees: no port $name" }
    lappend roots $name [$bterm getNet]
}

set report [open $design(build)/reports/final.trees w]
puts $report [format "%-24s %6s %6s %8s %9s  %s" tree nets loads buffers slew_ns worst_pin]
foreach {name net} $roots {
    set nets [flow::tree_nets $net]
    set loads 0
    set worst 0.0
    set worst_pin none
    foreach branch $nets {
        foreach iterm [$branch getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins [$iterm getName]]
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [$iterm getName]
            }
            if {![string match *_buf_* [[[$iterm getInst] getMaster] getName]]} { incr loads }
        }
    }
    puts $report [format "%-24s %6d %6d %8d %9.3f  %s" $name [llength $nets] $loads [expr {[llength $nets] - 1}] $worst $worst_pin]
}
close $report
puts [exec cat $design(build)/reports/final.trees]
