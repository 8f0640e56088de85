# ==============================================================================
# place.tcl
# Placement stage: global placement, scan chains, repair
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/trees.tcl

flow::begin place
flow::read_kit slow
flow::load floorplan
flow::read_constraints
flow::tap_margins
flow::set_parasitics
flow::set_routing
flow::dont_use

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place(density) -random_seed $place(seed)

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

scan::stitch $kit(scan_twin) $scan(core_clock) $scan(core_chains) $scan(other_clocks) $scan(port_buffer) \
    $design(build)/reports/place.chains

# Every switching port gets its own buffer, which no repair may take away:
# in run42, setup repair left tri_data[118] on a register's pin directly,
# which sign-off refuses.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_buf_4" && [regexp {^(input|output)\d+$} [$inst getName]]} { $inst setDoNotTouch 1; incr port_buffers }
    }
}
puts "place: $port_buffers port buffers kept from repair"

# ------------------------------------------------------------------------------
# Constants and reset trees
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
foreach tie [list $kit(tie_high) $kit(tie_low)] {
    puts "place: [flow::split_ties $tie $resets(fanout)] [lindex $tie 0] cells for the constant inputs"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list [lindex $kit(tie_high) 0] [lindex $kit(tie_low) 0]]} { $inst setDoNotTouch 1 }
}
foreach name $resets(synchronizers) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "place: no reset synchronizer $name" }
    set net [[$inst findITerm X] getNet]
    set buffers [flow::build_distribution $net $resets(buffer) $resets(fanout) $resets(max_length) [string map {. _} $name]_tree]
    puts "place: reset tree of $name with $buffers buffers"
}

# The test ports keep their port buffers, and the trees start behind them.
flow::build_port_trees $resets(ports) $resets(buffer) $resets(fanout) $resets(max_length)

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The test ports, held by case analysis in both modes, need the hook's option
# to get their trees: scan_en reaches every flop.
estimate_parasitics -placement
repair_design {*}[flow::hook repair_design_options]
detailed_placement
improve_placement

estimate_parasitics -placement
repair_timing -setup
repair_design
detailed_placement
check_placement

flow::save   place
flow::report place

# ------------------------------------------------------------------------------
# Trial global route
# ------------------------------------------------------------------------------

# Overflow on the placed design, before the tree, and how much of it lies
# at word 0's pin edges, whose rows use every track. The route is not kept.
uplevel #0 [list source flow/$::flow::block/route.tcl]
file delete -force $design(build)/reports/place.congestion.rpt
global_route -congestion_iterations $route(congestion_iterations) \
    -congestion_report_file $design(build)/reports/place.congestion.rpt -allow_congestion
set edges {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {u_word_0\W} [$inst getName]]} continue
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax] [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]]
}
set total 0
set near 0
if {[file exists $design(build)/reports/place.congestion.rpt]} {
    set handle [open $design(build)/reports/place.congestion.rpt]
    foreach line [split [read $handle] \n] {
        if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} continue
        incr total
        set dbu [[ord::get_db_block] getDefUnits]
        foreach edge $edges {
            lassign $edge left right y
            if {$x1 * $dbu >= $left - 60 * $dbu && $x0 * $dbu <= $right + 60 * $dbu && abs(($y0 + $y1) / 2 * $dbu - $y) <= 40 * $dbu} { incr near; break }
        }
    }
    close $handle
}
set out [open $design(build)/reports/place.congestion w]
puts $out [format "%-20s %d" overflow_gcells $total]
puts $out [format "%-20s %d" word0_edge_gcells $near]
close $out
puts [exec cat $design(build)/reports/place.congestion]
