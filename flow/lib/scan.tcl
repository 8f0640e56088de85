# ==============================================================================
# scan.tcl
# Scan flop swap and chain stitching by odb
# ==============================================================================

namespace eval scan {}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# Each plain flop is made again under its own name as its scan twin, with the
# scan enable on SCE, because swapMaster refuses a master with other pins.
proc scan::swap_flops {twins enable_port} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $twins $master]} continue
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
        foreach {pin net} $pins { [$twin findITerm $pin] connect $net }
        [$twin findITerm SCE] connect $enable
        incr count
    }
    puts "scan: $count flops swapped"
    return $count
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# The port that clocks a flop, traced back through clock gates and buffers.
proc scan::clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Orders the flops along horizontal bands, turning at each band's end, so that
# each slice of the order is one compact patch of the die.
proc scan::serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [$inst getName] $inst]
    }
    set keyed [lsort -integer -index 1 [lsort -index 2 $keyed]]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed { lindex $item 3 }]
}

# A flop whose output feeds the data pin of one flop and nothing else may be
# a synchronizer's first stage, which must never end a chain.
proc scan::feeds_one_flop {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} { return 0 }
    set load [lindex $loads 0]
    return [expr {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCE] ne "NULL"}]
}

proc scan::port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan::output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $q connect $net
    }
    return $net
}

# The port gets a net of its own, driven by a buffer from the last flop. A tie
# cell that drove it, alone or shared with other ports, goes once it drives
# nothing else.
proc scan::drive_output {block name net buffer} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0} {
            set drivers [lmap iterm [$old getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
            set loads   [lmap iterm [$old getITerms] { if {[$iterm isInputSignal]}  { set iterm } else continue }]
            if {[llength $loads] == 0} {
                foreach driver $drivers { odb::dbInst_destroy [$driver getInst] }
                odb::dbNet_destroy $old
            }
        }
    }
    set net_name $name
    if {[$block findNet $net_name] ne "NULL"} { set net_name "[string map {[ _ ] {}} $name]_port" }
    set port_net [odb::dbNet_create $block $net_name]
    $bterm connect $port_net
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "[string map {[ _ ] {}} $name]_buffer"]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $port_net
}

# Stitches chains 0 to count-1 of the core clock and one more for each other
# clock, balanced in length, from scan_in[n] to scan_out[n].
proc scan::stitch {twins core_clock core_chains other_clocks buffer report} {
    set block [ord::get_db_block]
    set band  [expr {40 * [$block getDefUnits]}]
    set scan_masters [dict values $twins]
    set domains {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        dict lappend domains [clock_root $inst] $inst
    }

    set chains {}
    set core_flops [serpentine [dict get $domains $core_clock] $band]
    set size [expr {double([llength $core_flops]) / $core_chains}]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        lappend chains [lrange $core_flops [expr {int(round($chain * $size))}] [expr {int(round(($chain + 1) * $size)) - 1}]]
    }
    foreach clock $other_clocks {
        lappend chains [serpentine [dict get $domains $clock] $band]
    }
    foreach clock [dict keys $domains] {
        if {$clock ni [concat $core_clock $other_clocks]} {
            error "scan: [llength [dict get $domains $clock]] flops on clock '$clock' belong to no chain"
        }
    }

    set out [open $report w]
    puts $out [format "%-6s %-7s %s" chain flops last]
    set index 0
    foreach flops $chains {
        # The nearest flop that can't be a synchronizer stage ends the chain.
        set last [expr {[llength $flops] - 1}]
        set pick $last
        while {$pick > 0 && [feeds_one_flop [lindex $flops $pick]]} { incr pick -1 }
        if {$pick != $last} {
            set chosen [lindex $flops $pick]
            set flops [lreplace $flops $pick $pick]
            lappend flops $chosen
        }
        set from [port_net $block "scan_in\[$index\]"]
        foreach inst $flops {
            [$inst findITerm SCD] connect $from
            set from [output_net $block $inst]
        }
        drive_output $block "scan_out\[$index\]" $from $buffer
        puts $out [format "%-6d %-7d %s" $index [llength $flops] [[lindex $flops end] getName]]
        incr index
    }
    close $out
    puts "scan: $index chains stitched"
}
