# ==============================================================================
# eco.tcl
# Functional change on the routed base layout
# ==============================================================================

# ECO_STEP names the step (edit, route or final), ECO_BASE the base build
# folder and ECO_PATCH the patch of scripts/eco_cones.py.

source flow/lib/common.tcl
source flow/lib/timing.tcl
source flow/lib/scan.tcl

set step $::env(ECO_STEP)
flow::begin eco_$step
uplevel #0 [list source flow/$::flow::block/clock.tcl]
uplevel #0 [list source flow/$::flow::block/route.tcl]
namespace eval eco {}

# At most 300 cells may be added or moved. A data net with room under the
# kit's fanout limit is taken before a nearer one without.
set eco(max_cells)  300
set eco(max_fanout) 8

# Repair of the patch aims past zero slack, since its paths cross the die
# between cells that were placed for the base.
set eco(setup_margin) 0.1

# ------------------------------------------------------------------------------
# Names and nets
# ------------------------------------------------------------------------------

# The database escapes the brackets of names that synthesis wrote whole.
proc eco::escaped {name} { string map {[ \\[ ] \\]} $name }

proc eco::inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [escaped $name]] }
    return $inst
}

proc eco::net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [escaped $name]] }
    return $net
}

proc eco::center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco::driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return NULL
}

proc eco::sinks {net} {
    llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}

# Where a net is reached from: its driver, or its port.
proc eco::source_xy {net} {
    set driver [driver $net]
    if {$driver ne "NULL"} { return [center $driver] }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { return [list $x $y] }
    }
    return {}
}

proc eco::distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc eco::touch {net} {
    if {$net ne "NULL"} { dict set ::eco::touched [$net getName] 1 }
}

# The base keeps its reset and test-port trees from repair. A new load joins
# such a net all the same, and the net stays kept.
proc eco::connect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    touch $net
    return $old
}

# A clock gate of the designed tree has a copy for each region (NAME_rBC)
# with the same inputs, so a pin that the patch connects on the gate is
# connected on every copy too. Returns the nets that the copies left.
proc eco::connect_copies {iterm net} {
    set gate [$iterm getInst]
    if {[$gate findITerm GCLK] eq "NULL"} { return {} }
    set prefix "[$gate getName]_r"
    set pin [[$iterm getMTerm] getName]
    set old {}
    foreach copy [[ord::get_db_block] getInsts] {
        set name [$copy getName]
        if {[string first $prefix $name] != 0 || ![string is digit -strict [string range $name [string length $prefix] end]]} continue
        if {[$copy getMaster] ne [$gate getMaster]} continue
        lappend old [connect [$copy findITerm $pin] $net]
    }
    return $old
}

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------

if {$step eq "edit"} {
    flow::read_kit {slow fast}
    read_db $::env(ECO_BASE)/final.odb
    set ::clock_tree_built 1
    flow::read_constraints
    set_propagated_clock [all_clocks]
    flow::set_parasitics
    flow::set_routing
    set_routing_layers -clock $clock(layers)
    flow::dont_use

    set block [ord::get_db_block]
    set db    [ord::get_db]
    set eco::touched {}
    remove_fillers
    set base_insts [$block getInsts]
    global_route -start_incremental

    # --------------------------------------------------------------------------
    # Cells of the patch
    # --------------------------------------------------------------------------

    set handle [open $::env(ECO_PATCH)]
    set records [lmap line [split [read $handle] \n] { if {[string trim $line] eq ""} continue; set line }]
    close $handle

    set new_cells {}
    set new_registers {}
    foreach record $records {
        lassign $record kind name master
        if {$kind ni {register gate}} continue
        if {$kind eq "register"} {
            if {![dict exists $kit(scan_twin) $master]} { error "eco: no scan twin for $master of $name" }
            set master [dict get $kit(scan_twin) $master]
        }
        if {[eco::inst $name] ne "NULL"} { error "eco: $name is already in the base database" }
        set cell [odb::dbInst_create $block [$db findMaster $master] [eco::escaped $name]]
        if {$cell eq "NULL"} { error "eco: $name of $master not made" }
        dict set new_cells [$cell getName] $cell
        if {$kind eq "register"} { dict set new_registers [$cell getName] $cell }
    }
    puts "eco: [dict size $new_registers] registers and [expr {[dict size $new_cells] - [dict size $new_registers]}] gates made"

    # --------------------------------------------------------------------------
    # Connections that need no place
    # --------------------------------------------------------------------------

    proc eco::new_net {name} {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] $name] }
        return $net
    }

    proc eco::cell {name} {
        if {[dict exists $::new_cells [escaped $name]]} { return [dict get $::new_cells [escaped $name]] }
        set inst [inst $name]
        if {$inst eq "NULL"} { error "eco: no cell $name in the database" }
        return $inst
    }

    set deferred {}
    set old_nets {}
    set rewired 0
    set gate_pins {}
    foreach record $records {
        lassign $record kind name pin ref_kind ref
        if {$kind eq "reclock"} { error "eco: the clock of $name changes, which the frozen tree can't take" }
        if {$kind ni {connect rewire clock}} continue
        set iterm [[eco::cell $name] findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: no pin $pin on $name" }
        switch $ref_kind {
            net  { set net [eco::new_net $ref] }
            q    {
                set source [[eco::cell [lindex $record 4]] findITerm [lindex $record 5]]
                set net [$source getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "eco_q_[incr ::eco::q_nets]"]
                    $source connect $net
                }
            }
            nets {
                set nets [lmap candidate $ref { set found [eco::net $candidate]; if {$found eq "NULL"} continue; set found }]
                if {![llength $nets]} { error "eco: no net of [lrange $ref 0 3] for $name/$pin in the database" }
                if {[llength $nets] > 1 || $kind eq "clock"} {
                    lappend deferred [list $kind $iterm $nets]
                    continue
                }
                set net [lindex $nets 0]
            }
            default { error "eco: unread reference '$ref_kind' for $name/$pin" }
        }
        set old [eco::connect $iterm $net]
        lappend gate_pins [list $kind $iterm $net]
        if {$kind eq "rewire"} {
            incr rewired
            if {$old ne "NULL"} { lappend old_nets $old }
        }
    }

    # --------------------------------------------------------------------------
    # Places of the new cells
    # --------------------------------------------------------------------------

    # Each new cell goes to the weighted mean of what it connects to,
    # repeated so that cells between new cells settle. Each net weighs the
    # same, shared among its other pins, so that a wide net does not pull a
    # gate away from its narrow ones. Nets of many pins count by their
    # driver alone, or by the pin that the new cell drives.
    set places {}
    set anchors_all {}
    dict for {name cell} $new_cells {
        set anchors {}
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            set others [lmap other [$net getITerms] { if {[$other getInst] eq $cell || [$other getSigType] in {POWER GROUND}} continue; set other }]
            if {[llength $others] > 10} { set others [lmap other $others { if {[$other isOutputSignal]} { set other } else continue }] }
            set points [lmap other $others { $other getInst }]
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} { lappend points [list $x $y] }
            }
            foreach point $points { lappend anchors [list $point [expr {1.0 / [llength $points]}]] }
        }
        dict set anchors_all $name $anchors
    }
    proc eco::anchor_xy {anchor places} {
        if {[llength $anchor] == 2} { return $anchor }
        set name [$anchor getName]
        if {[dict exists $places $name]} { return [dict get $places $name] }
        if {[$anchor getPlacementStatus] in {NONE UNPLACED}} { return {} }
        return [center $anchor]
    }
    proc eco::weighted_mean {anchors places} {
        set sum_x 0.0
        set sum_y 0.0
        set sum_weight 0.0
        foreach item $anchors {
            lassign $item anchor weight
            set xy [anchor_xy $anchor $places]
            if {![llength $xy]} continue
            set sum_x [expr {$sum_x + $weight * [lindex $xy 0]}]
            set sum_y [expr {$sum_y + $weight * [lindex $xy 1]}]
            set sum_weight [expr {$sum_weight + $weight}]
        }
        if {$sum_weight == 0.0} { return {} }
        list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]
    }

    # New cells start at the mean of the base pins that the patch touches.
    set fixed {}
    dict for {name anchors} $anchors_all {
        foreach item $anchors {
            set anchor [lindex $item 0]
            if {[llength $anchor] == 2 || ![dict exists $new_cells [$anchor getName]]} {
                lappend fixed [list $anchor 1.0]
            }
        }
    }
    set start [eco::weighted_mean $fixed {}]
    if {![llength $start]} { error "eco: the patch touches nothing in the database" }
    dict for {name cell} $new_cells { dict set places [$cell getName] $start }
    for {set round 0} {$round < 100} {incr round} {
        dict for {name cell} $new_cells {
            set xy [eco::weighted_mean [dict get $anchors_all $name] $places]
            if {[llength $xy]} { dict set places [$cell getName] $xy }
        }
    }

    # A place over a memory, or in its halo, moves out over the nearest edge
    # that lies in the core, since the legalizer would take the cell far
    # along the column. Memories closer than their halos, as the pairs of a
    # lane are, make one box, so that no place falls in the gap between them.
    set margin [expr {int(($macros(halo) + 2.0) * [$block getDefUnits])}]
    set keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set merged 1
    while {$merged} {
        set merged 0
        for {set i 0} {$i < [llength $keepouts] && !$merged} {incr i} {
            for {set j [expr {$i + 1}]} {$j < [llength $keepouts]} {incr j} {
                lassign [lindex $keepouts $i] ax0 ay0 ax1 ay1
                lassign [lindex $keepouts $j] bx0 by0 bx1 by1
                if {$ax1 < $bx0 || $bx1 < $ax0 || $ay1 < $by0 || $by1 < $ay0} continue
                set union [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
                set keepouts [lreplace [lreplace $keepouts $j $j] $i $i $union]
                set merged 1
                break
            }
        }
    }
    set core [$block getCoreArea]
    proc eco::outside {xy keepouts core} {
        lassign $xy x y
        foreach box $keepouts {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
            set moves {}
            if {$x0 > [$core xMin]} { lappend moves [list [expr {$x - $x0}] $x0 $y] }
            if {$x1 < [$core xMax]} { lappend moves [list [expr {$x1 - $x}] $x1 $y] }
            if {$y0 > [$core yMin]} { lappend moves [list [expr {$y - $y0}] $x $y0] }
            if {$y1 < [$core yMax]} { lappend moves [list [expr {$y1 - $y}] $x $y1] }
            lassign [lindex [lsort -real -index 0 $moves] 0] step x y
        }
        return [list $x $y]
    }
    dict for {name cell} $new_cells {
        dict set places [$cell getName] [eco::outside [dict get $places [$cell getName]] $keepouts $core]
    }

    # --------------------------------------------------------------------------
    # Nets with several candidates: resets, enables and clock leaves
    # --------------------------------------------------------------------------

    # A data pin takes the nearest of the nets that carry its function,
    # among those with room under the fanout limit if there are any. A clock
    # pin takes the nearest leaf of its clock with room under the limit, so
    # that no clock cell is added or moved.
    proc eco::is_leaf {net limit} {
        if {[sinks $net] >= $limit} { return 0 }
        set driver [driver $net]
        if {$driver eq "NULL" || ![string match *_buf_* [[$driver getMaster] getName]]} { return 0 }
        set flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![$master isSequential] && ![$master isBlock]} { return 0 }
            # A net into a clock gate lies higher in the tree: in run14 one
            # arrived 0.4 ns ahead of the leaves.
            if {[string match *gcp* [$master getName]]} { return 0 }
            if {[[$iterm getMTerm] getName] eq "CLK"} { incr flops }
        }
        return [expr {$flops > 0}]
    }
    set leaves {}
    foreach item $deferred {
        lassign $item kind iterm nets
        set cell [$iterm getInst]
        set xy [expr {[dict exists $places [$cell getName]] ? [dict get $places [$cell getName]] : [eco::center $cell]}]
        set best ""
        foreach net $nets {
            if {$kind eq "clock" && ![eco::is_leaf $net $clock(max_fanout)]} continue
            set from [eco::source_xy $net]
            if {![llength $from]} continue
            set full [expr {[eco::sinks $net] >= $eco(max_fanout)}]
            set distance [eco::distance $xy $from]
            if {$best eq "" || $full < [lindex $best 2] || ($full == [lindex $best 2] && $distance < [lindex $best 1])} {
                set best [list $net $distance $full]
            }
        }
        if {$best eq ""} { error "eco: no [expr {$kind eq "clock" ? "clock leaf with room" : "net"}] for [$cell getName]/[[$iterm getMTerm] getName]" }
        set net [lindex $best 0]
        set old [eco::connect $iterm $net]
        lappend gate_pins [list $kind $iterm $net]
        if {$kind eq "rewire"} {
            incr rewired
            if {$old ne "NULL"} { lappend old_nets $old }
        }
        if {$kind eq "clock"} {
            lappend leaves [list [$cell getName] [$net getName] [eco::sinks $net] [format %.1f [expr {[lindex $best 1] / 1000.0}]]]
        }
    }

    # --------------------------------------------------------------------------
    # Clock gate copies
    # --------------------------------------------------------------------------

    # The copies of a gate are connected once the new cells have their
    # places, so that copies in far regions don't draw the patch's cells
    # away from its other loads.
    foreach item $gate_pins {
        lassign $item kind iterm net
        foreach old [eco::connect_copies $iterm $net] {
            if {$kind ne "rewire"} continue
            incr rewired
            if {$old ne "NULL"} { lappend old_nets $old }
        }
    }

    # --------------------------------------------------------------------------
    # Scan
    # --------------------------------------------------------------------------

    # The chains as the base stitched them, from each scan_in port through
    # buffers to the next SCD pin, and on from each flop's Q.
    proc eco::next_scan_pin {net} {
        set stack [list $net]
        while {[llength $stack]} {
            set net [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} { return $iterm }
                if {[regexp {_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] { if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend stack [$output getNet] } }
                }
            }
        }
        return NULL
    }
    proc eco::trace_chains {count} {
        set block [ord::get_db_block]
        set chains {}
        for {set index 0} {$index < $count} {incr index} {
            set bterm [$block findBTerm "scan_in\[$index\]"]
            if {$bterm eq "NULL"} { error "eco: no port scan_in\[$index\]" }
            set flops {}
            set pin [next_scan_pin [$bterm getNet]]
            while {$pin ne "NULL"} {
                set flop [$pin getInst]
                if {[llength $flops] > 100000} { error "eco: chain $index does not end" }
                lappend flops $flop
                set pin [next_scan_pin [[$flop findITerm Q] getNet]]
            }
            lappend chains $flops
        }
        return $chains
    }
    set chain_count [expr {$scan(core_chains) + [llength $scan(other_clocks)]}]
    set chains [eco::trace_chains $chain_count]
    set chain_of {}
    set position_of {}
    set domain_of_chain {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set flops [lindex $chains $index]
        dict set domain_of_chain $index [scan::clock_root [lindex $flops 0]]
        set at 0
        foreach flop $flops {
            dict set chain_of [$flop getName] $index
            dict set position_of [$flop getName] $at
            incr at
        }
    }

    # A new flop follows the nearest flop of its domain that is not the last
    # of its chain, so that no chain ends anew, and takes that flop's scan
    # enable. Its successor's scan input moves to the new flop's Q.
    set enable_net [[$block findBTerm $scan(enable)] getNet]
    set stitched {}
    dict for {name cell} $new_registers {
        set domain [scan::clock_root $cell]
        if {$domain eq ""} { error "eco: $name has no clock root" }
        set xy [dict get $places [$cell getName]]
        set best ""
        dict for {flop_name index} $chain_of {
            if {[dict get $domain_of_chain $index] ne $domain} continue
            set flops [lindex $chains $index]
            set at [dict get $position_of $flop_name]
            if {$at == [llength $flops] - 1} continue
            set flop [lindex $flops $at]
            set distance [eco::distance $xy [eco::center $flop]]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $flop $distance $index] }
        }
        if {$best eq ""} { error "eco: no chain on $domain for $name" }
        lassign $best flop distance index
        set after [eco::next_scan_pin [[$flop findITerm Q] getNet]]
        set hop [$after getNet]
        set q [$cell findITerm Q]
        set q_net [$q getNet]
        if {$q_net eq "NULL"} {
            set q_net [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_scan"]
            $q connect $q_net
            eco::touch $q_net
        }
        eco::connect $after $q_net
        eco::connect [$cell findITerm SCD] $hop
        eco::connect [$cell findITerm SCE] [[$flop findITerm SCE] getNet]
        set flops [lindex $chains $index]
        set at [dict get $position_of [$flop getName]]
        lset chains $index [linsert $flops [expr {$at + 1}] $cell]
        set position 0
        foreach member [lindex $chains $index] { dict set position_of [$member getName] $position; incr position }
        lappend stitched [list $name $index [$flop getName] [format %.1f [expr {$distance / 1000.0}]]]
    }

    # Core chains stay within 5 % of each other in length.
    set core_lengths {}
    dict for {index domain} $domain_of_chain {
        if {$domain eq $scan(core_clock)} { lappend core_lengths [llength [lindex $chains $index]] }
    }
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set longest  [tcl::mathfunc::max {*}$core_lengths]
    if {$longest > 1.05 * $shortest} { error "eco: core chains of $shortest to $longest flops differ by over 5 %" }

    set report [open $design(build)/reports/place.chains w]
    puts $report [format "%-6s %-7s %s" chain flops last]
    for {set index 0} {$index < $chain_count} {incr index} {
        set flops [lindex $chains $index]
        puts $report [format "%-6d %-7d %s" $index [llength $flops] [[lindex $flops end] getName]]
    }
    close $report

    # --------------------------------------------------------------------------
    # Unloaded logic
    # --------------------------------------------------------------------------

    # The old cones stay where they are, since the placement of the base is
    # frozen. Their cells that lost every load are only listed.
    set unloaded {}
    foreach net $old_nets {
        if {[$net getBTerms] ne "" || [eco::sinks $net] > 0} continue
        set driver [eco::driver $net]
        if {$driver ne "NULL"} { lappend unloaded [$driver getName] }
    }

    # --------------------------------------------------------------------------
    # Placement and repair of the patch
    # --------------------------------------------------------------------------

    dict for {name cell} $new_cells {
        lassign [dict get $places [$cell getName]] x y
        set x [expr {min(max(int($x), [$core xMin]), [$core xMax] - [[$cell getMaster] getWidth])}]
        set y [expr {min(max(int($y), [$core yMin]), [$core yMax] - [[$cell getMaster] getHeight])}]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    set estimates {}
    dict for {name cell} $new_cells { dict set estimates $name [$cell getLocation] }

    # The base cells are locked through legalization and repair, and placed
    # again after them, so that only the cells of the patch move.
    set locked {}
    set before {}
    foreach inst $base_insts {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        dict set before [$inst getName] [$inst getLocation]
    }
    detailed_placement

    # Repair may size and buffer the new cells and the nets that the patch
    # changed. The base cells and its other nets stay as they are, and so do
    # the clock leaves that took the new flops. On placed cells it mends only
    # slew, load and fanout, since timing there reads the routed base as
    # failing.
    dict for {name cell} $new_cells {
        foreach iterm [$cell getITerms] { eco::touch [$iterm getNet] }
    }
    foreach inst $base_insts { $inst setDoNotTouch 1 }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] ne "SIGNAL" || ![dict exists $eco::touched [$net getName]]} { $net setDoNotTouch 1 }
    }
    foreach leaf $leaves { [$block findNet [lindex $leaf 1]] setDoNotTouch 1 }

    estimate_parasitics -placement
    repair_design
    detailed_placement

    # --------------------------------------------------------------------------
    # Global route of the changed nets
    # --------------------------------------------------------------------------

    # Nets of the cells that the patch and its repair added lose their wires,
    # and are routed anew with the nets that the patch changed.
    set base_names {}
    foreach inst $base_insts { dict set base_names [$inst getName] 1 }
    proc eco::added {base_names} {
        lmap inst [[ord::get_db_block] getInsts] { if {[dict exists $base_names [$inst getName]]} continue; set inst }
    }
    proc eco::unwire {insts} {
        foreach inst $insts {
            foreach iterm [$inst getITerms] { if {[$iterm getSigType] ni {POWER GROUND}} { touch [$iterm getNet] } }
        }
        set destroyed 0
        foreach name [dict keys $::eco::touched] {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
        return $destroyed
    }
    set destroyed [eco::unwire [eco::added $base_names]]
    puts "eco: [dict size $eco::touched] nets changed, $destroyed wires taken off"
    global_route -end_incremental

    # --------------------------------------------------------------------------
    # Timing repair on the global routes
    # --------------------------------------------------------------------------

    # On the global routes of every net the base reads as it did at its own
    # global route, with slack, so that repair works on the paths of the
    # patch alone. The patch's cells may move, and the base cells stay
    # locked.
    flow::hook eco_settings
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco(setup_margin) {*}[flow::hook eco_repair_options]
    repair_timing -hold  -hold_margin  $clock(hold_margin) {*}[flow::hook eco_repair_options]
    detailed_placement
    eco::unwire [eco::added $base_names]
    global_route -end_incremental

    set moved 0
    foreach inst $locked {
        if {[$inst getLocation] ne [dict get $before [$inst getName]]} { incr moved }
        $inst setPlacementStatus PLACED
    }
    if {$moved} { error "eco: $moved locked cells moved in legalization" }
    check_placement
    global_connect

    set added [eco::added $base_names]
    if {[llength $added] > $eco(max_cells)} { error "eco: [llength $added] cells added, over the limit of $eco(max_cells)" }

    # --------------------------------------------------------------------------
    # Records
    # --------------------------------------------------------------------------

    set repair_cells [expr {[llength $added] - [dict size $new_cells]}]
    set summary [open $design(build)/reports/eco.edit w]
    puts $summary [format "%-16s %d" registers_added [dict size $new_registers]]
    puts $summary [format "%-16s %d" gates_added     [expr {[dict size $new_cells] - [dict size $new_registers]}]]
    puts $summary [format "%-16s %d" repair_added    $repair_cells]
    puts $summary [format "%-16s %d" cells_added     [llength $added]]
    puts $summary [format "%-16s %d" cells_moved     $moved]
    puts $summary [format "%-16s %d" cells_unloaded  [llength $unloaded]]
    puts $summary [format "%-16s %d" pins_rewired    $rewired]
    puts $summary [format "%-16s %d" nets_changed    [dict size $eco::touched]]
    close $summary
    set listing [open $design(build)/reports/eco.cells w]
    foreach cell $added {
        set name [$cell getName]
        lassign [$cell getLocation] x y
        if {[dict exists $estimates $name]} {
            lassign [dict get $estimates $name] estimate_x estimate_y
            set shift [eco::distance [$cell getLocation] [dict get $estimates $name]]
            puts $listing [format "added    %-48s %-18s %9.3f %9.3f  from %9.3f %9.3f %8.1f" $name [[$cell getMaster] getName] \
                [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$estimate_x / 1000.0}] [expr {$estimate_y / 1000.0}] [expr {$shift / 1000.0}]]
        } else {
            puts $listing [format "repair   %-48s %-18s %9.3f %9.3f" $name [[$cell getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        }
    }
    foreach name $unloaded { puts $listing "unloaded $name" }
    foreach leaf $leaves { puts $listing [format "leaf     %-48s %-28s %2d sinks %8s um" {*}$leaf] }
    foreach item $stitched { puts $listing [format "chain    %-48s %2d after %s (%s um)" {*}$item] }
    close $listing
    puts [exec cat $design(build)/reports/eco.edit]

    flow::save eco_edit
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

if {$step eq "route"} {
    flow::read_kit {slow fast}
    flow::load eco_edit
    set ::clock_tree_built 1
    flow::read_constraints
    set_propagated_clock [all_clocks]
    flow::set_parasitics
    flow::set_routing
    set_routing_layers -clock $clock(layers)
    flow::dont_use

    detailed_route -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) \
        -droute_time_limit $route(time_limit_s) -output_drc $design(build)/reports/eco_route.drc -verbose 1
    flow::save eco_route
}

# ------------------------------------------------------------------------------
# Repair, antennas, fill, checks
# ------------------------------------------------------------------------------

if {$step eq "final"} {
    flow::read_kit {slow typ fast}
    flow::load eco_route
    set ::clock_tree_built 1
    flow::read_constraints
    set_propagated_clock [all_clocks]
    flow::set_parasitics
    flow::set_routing
    set_routing_layers -clock $clock(layers)
    flow::dont_use
    set block [ord::get_db_block]

    # --------------------------------------------------------------------------
    # Repair on extracted routes
    # --------------------------------------------------------------------------

    # The base cells keep the dont_touch of the edit step and are locked
    # here too, so that repair sizes, buffers and moves cells of the patch
    # alone.
    set locked {}
    set before {}
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        dict set before [$inst getName] [$inst getLocation]
    }
    flow::hook eco_settings
    flow::hook data_factors $route(late_factor) $route(early_factor)
    flow::hook eco_routed_repair $eco(setup_margin) $clock(hold_margin) $kit(rc_rules) \
        [list -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) \
            -droute_time_limit $route(repair_time_limit_s)]
    flow::hook data_factors_off
    set moved 0
    foreach inst $locked {
        if {[$inst getLocation] ne [dict get $before [$inst getName]]} { incr moved }
        $inst setPlacementStatus PLACED
    }
    if {$moved} { error "eco: $moved base cells moved in repair" }

    # Rerouted nets can break the antenna rules again. Each round adds diodes
    # beside the others, which stay locked, and routes the change.
    for {set round 1} {$round <= 3} {incr round} {
        set antennas [check_antennas -report_file $design(build)/reports/eco_antenna.$round]
        puts "eco: antenna round $round, $antennas nets"
        if {$antennas == 0} break
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
        }
        global_route -start_incremental
        repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
        detailed_placement
        foreach inst $locked { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
        global_route -end_incremental
        detailed_route -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) \
            -droute_time_limit $route(time_limit_s) -output_drc $design(build)/reports/eco_route.drc -verbose 1
    }

    # Cells of the patch, its repair and its diodes, fill aside
    set added 0
    foreach inst [$block getInsts] { if {![$inst isDoNotTouch]} { incr added } }
    if {$added > $eco(max_cells)} { error "eco: $added cells added, over the limit of $eco(max_cells)" }

    filler_placement $route(fill_cells)
    global_connect
    check_placement

    drt::check_drc -output_file $design(build)/reports/final.drc
    set antennas [check_antennas -report_file $design(build)/reports/final.antenna]
    flow::save final

    extract_parasitics -ext_model_file $kit(rc_rules)
    write_spef $design(build)/final.spef

    set violations 0
    set handle [open $design(build)/reports/final.drc]
    foreach line [split [read $handle] \n] { if {[string match "*violation type*" $line]} { incr violations } }
    close $handle
    set checks [open $design(build)/reports/final.checks w]
    puts $checks [format "%-16s %d" drc_violations $violations]
    puts $checks [format "%-16s %d" antenna_nets   $antennas]
    puts $checks [format "%-16s %d" cells_added    $added]
    close $checks
    puts [exec cat $design(build)/reports/final.checks]
}
