# ==============================================================================
# eco_route.tcl
# Routes an ECO's changed nets around held wiring
# ==============================================================================

# ECO_PATCHED_DEF names the patched DEF, whose changed nets have no wiring,
# ECO_NETS the file of changed nets (one a line) and ECO_ROUTED_DEF the DEF
# to write, which holds the changed nets' wiring alone.

source flow/lib/common.tcl

flow::begin eco_route
uplevel #0 [list source flow/$::flow::block/clock.tcl]
uplevel #0 [list source flow/$::flow::block/route.tcl]
flow::read_kit {slow fast}
read_def $::env(ECO_PATCHED_DEF)

set block   [ord::get_db_block]
set prefix  $design(build)/reports/eco_route
namespace eval eco_route {}

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# Names are those of the DEF. A bracket that the list gives bare is looked
# up escaped too.
set handle [open $::env(ECO_NETS)]
set names [lsort -unique [lmap line [split [read $handle] \n] { if {[string trim $line] eq ""} continue; string trim $line }]]
close $handle
if {[llength $names] == 0} { error "eco_route: $::env(ECO_NETS) lists no net" }

set changed {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "eco_route: changed net $name is not in the DEF" }
    if {[$net isSpecial]} { error "eco_route: changed net $name is a special net" }
    if {[$net getWire] ne "NULL"} { error "eco_route: changed net $name has wiring in the patched DEF" }
    dict set changed [$net getName] $net
}

# Nets released by an earlier round, whose wires blocked a changed net's
# pin, lose their wires here and are routed with the change. A clock net is
# never released.
set released {}
set eco_route(release_halo_um) 1.0
set eco_route(release_layers)  {Metal1 Metal2}
if {[info exists ::env(ECO_RELEASE)] && [file exists $::env(ECO_RELEASE)]} {
    set handle [open $::env(ECO_RELEASE)]
    foreach name [lsort -unique [lmap line [split [read $handle] \n] { if {[string trim $line] eq ""} continue; string trim $line }]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco_route: released net $name is not in the DEF" }
        if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} { error "eco_route: $name is a clock or special net, which is never released" }
        if {[dict exists $changed [$net getName]]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        dict set changed [$net getName] $net
        dict set released [$net getName] 1
    }
    close $handle
}

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

# Every other net becomes special, with each shape of its wire as a fixed
# special box of the same rectangle, or the same via at the same origin.
# The routers leave special wiring where it is and route around it.
proc eco_route::hold {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net FIXED]
        set shapes [odb::dbWireShapeItr]
        set shape  [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    foreach iterm [$net getITerms] { $iterm setSpecial }
}

# Count of a net's special boxes and a checksum of their layers, vias and
# corners, taken before and after routing.
proc eco_route::fingerprint {net} {
    set count 0
    set sum 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set kind [$via getName]
            } else {
                set kind [[$box getTechLayer] getName]
            }
            incr count
            set term [expr {([$box xMin] * 1000003 + [$box yMin]) * 1000033 + ([$box xMax] * 1000037 + [$box yMax])}]
            set sum [expr {($sum * 31 + $term + [zlib crc32 $kind]) % 2305843009213693951}]
        }
    }
    return [list $count $sum]
}

# A held net with a non-default rule keeps its rule's spacing from the new
# wires only if that is drawn, since special wiring keeps only the layer's
# own. Each of its wires off the pins (the paths that carry the rule) gets a
# box of its own net around it, wider by the rule's spacing less the
# layer's, which the router adds.
proc eco_route::keep_out {net} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} { return {} }
    set spacing {}
    foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        dict set spacing [$layer getName] [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    }
    set boxes {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        set ruled [expr {[$path cget -rule] ne "NULL"}]
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {!$ruled || [$shape isVia]} continue
            set layer [$shape getTechLayer]
            set margin [expr {[dict exists $spacing [$layer getName]] ? [dict get $spacing [$layer getName]] : 0}]
            if {$margin <= 0} continue
            lappend boxes [list $layer [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
        }
    }
    return $boxes
}

set started [clock seconds]
set held 0
set keep_outs 0
set keep_wires {}
set fingerprints {}
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]]} continue
    if {[$net isSpecial]} continue
    set boxes [eco_route::keep_out $net]
    eco_route::hold $net
    if {[llength $boxes]} {
        set swire [odb::dbSWire_create $net FIXED]
        foreach box $boxes { odb::dbSBox_create $swire {*}$box NONE }
        lappend keep_wires $swire
        incr keep_outs [llength $boxes]
    }
    dict set fingerprints [$net getName] [eco_route::fingerprint $net]
    incr held
}
set hold_time [expr {[clock seconds] - $started}]
puts "eco_route: $held nets held as special wiring, with $keep_outs boxes for their rules' spacing, in $hold_time s"

set open_nets [lmap net [$block getNets] { if {[$net isSpecial]} continue; $net getName }]
if {[lsort $open_nets] ne [lsort [dict keys $changed]]} {
    error "eco_route: regular nets left are not the changed ones: [lrange $open_nets 0 9]"
}
set cells [llength [$block getInsts]]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

flow::set_routing
set_routing_layers -clock $clock(layers)

file delete -force $prefix.congestion
set started [clock seconds]
global_route -congestion_iterations $route(congestion_iterations) -congestion_report_file $prefix.congestion -allow_congestion
set global_time [expr {[clock seconds] - $started}]

# The router writes the congestion report only where an edge overflows.
set overflow 0
if {[file exists $prefix.congestion]} {
    set handle [open $prefix.congestion]
    foreach line [split [read $handle] \n] { if {[regexp {congestion:(\d+)} $line -> excess]} { incr overflow $excess } }
    close $handle
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# A metal-only change adds no cell, so antennas are cured with metal alone.
set started [clock seconds]
# Each round draws the router's choices anew, from its own seed.
set seed [expr {[info exists ::env(ECO_ROUTE_SEED)] ? $::env(ECO_ROUTE_SEED) : 0}]
detailed_route -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) \
    -droute_time_limit $route(time_limit_s) -output_drc $prefix.drc -verbose 1 -or_seed $seed {*}[flow::hook eco_route_options]

# Antennas that the route left get metal jumpers, no cell, and the router
# joins them in a second pass, on the same seed.
set jumper_rounds 0
if {[info commands ::hooks::eco_antenna_repair] ne ""} {
    set left 0
    dict for {name net} $changed { incr left [check_antennas -net $name] }
    if {$left > 0} {
        puts "eco_route: $left changed nets with antennas after the route, jumpers next"
        flow::hook eco_antenna_repair $route(diode)
        detailed_route -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) \
            -droute_time_limit $route(time_limit_s) -output_drc $prefix.drc -verbose 1 -or_seed $seed {*}[flow::hook eco_route_options]
        incr jumper_rounds
    }
}
set detailed_time [expr {[clock seconds] - $started}]

if {[llength [$block getInsts]] != $cells} {
    error "eco_route: the router changed the cell count from $cells to [llength [$block getInsts]]"
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set moved {}
dict for {name fingerprint} $fingerprints {
    if {[eco_route::fingerprint [$block findNet $name]] ne $fingerprint} { lappend moved $name }
}

# Violations between held wires, the rules' boxes among them, are fixed
# against fixed and stay as they were drawn, so a violation counts against
# the route unless it names its sources and no changed net is among them.
if {![file exists $prefix.drc]} { error "eco_route: the router wrote no report $prefix.drc" }
set violations 0
set fixed_only 0
set blockers {}
set handle [open $prefix.drc]
foreach line [split [read $handle] \n] {
    if {[string match "*violation type*" $line]} {
        incr violations
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        set mine 0
        set others {}
        foreach source [split [string trim $sources]] {
            if {![string match net:* $source]} continue
            set name [string range $source 4 end]
            if {[dict exists $changed $name]} { set mine 1 } else { lappend others $name }
        }
        if {!$mine} {
            incr violations -1
            incr fixed_only
            continue
        }
        foreach name $others {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND}} { dict set blockers $name 1 }
        }
        set pending 1
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1] && [info exists pending]} {
        lappend boxes [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * [$block getDefUnits])} }]
        unset pending
    }
}
close $handle

# A violation at a rewired pin may stand between two pin shapes, which no
# round can move, where held wires over the pin keep the router from its
# way in: eco-09 to eco-14 kept one or two Metal1 spacing violations
# between a rewired nor3's pin and the abutting gate's output through four
# rounds, with both named nets released. Held signal nets with wiring on
# the lower layers within release_halo_um of such a violation are
# released to the next round too.
set halo [expr {round($eco_route(release_halo_um) * [$block getDefUnits])}]
if {[info exists boxes]} {
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $changed [$net getName]]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                    set layer [$via getBottomLayer]
                } else {
                    set layer [$sbox getTechLayer]
                }
                if {[$layer getName] ni $eco_route(release_layers)} continue
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {[$sbox xMax] < $x0 - $halo || [$sbox xMin] > $x1 + $halo || [$sbox yMax] < $y0 - $halo || [$sbox yMin] > $y1 + $halo} continue
                    dict set blockers [$net getName] 1
                }
            }
        }
    }
}

# Held signal nets beside the violations, for the next round to release.
set handle [open $prefix.blockers w]
foreach name [dict keys $blockers] { puts $handle $name }
close $handle

# The rules' boxes would count as metal of their nets, so they go before
# the antenna check.
foreach swire $keep_wires { odb::dbSWire_destroy $swire }
set antennas_all [check_antennas -report_file $prefix.antenna]
set antennas 0
dict for {name net} $changed { incr antennas [check_antennas -net $name] }

# ------------------------------------------------------------------------------
# Routed DEF
# ------------------------------------------------------------------------------

# The held nets go back to regular nets without wiring, since the patched
# DEF keeps their wiring exactly and the DEF writer can't write a special
# box that is odd in both directions (ODB-0465), as the pin patches are.
dict for {name fingerprint} $fingerprints {
    set net [$block findNet $name]
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    foreach iterm [$net getITerms] { $iterm clearSpecial }
    $net clearSpecial
}
write_def $::env(ECO_ROUTED_DEF)

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set dbu [$block getDefUnits]
set routed 0
set single 0
set report [open $prefix.report w]
puts $report [format "%-22s %s" patched_def    $::env(ECO_PATCHED_DEF)]
puts $report [format "%-22s %s" routed_def     $::env(ECO_ROUTED_DEF)]
puts $report [format "%-22s %d" changed_nets   [dict size $changed]]
puts $report [format "%-22s %d" released_nets  [dict size $released]]
puts $report [format "%-22s %d" held_nets      $held]
puts $report [format "%-22s %d" held_nets_moved [llength $moved]]
puts $report [format "%-22s %d" rule_boxes     $keep_outs]
puts $report [format "%-22s %d" router_violations $violations]
puts $report [format "%-22s %d" held_violations $fixed_only]
puts $report [format "%-22s %d" antenna_nets   $antennas]
puts $report [format "%-22s %d" antenna_nets_all $antennas_all]
puts $report [format "%-22s %d" jumper_rounds  $jumper_rounds]
puts $report [format "%-22s %d" global_overflow $overflow]
puts $report [format "%-22s %d" hold_s         $hold_time]
puts $report [format "%-22s %d" global_route_s $global_time]
puts $report [format "%-22s %d" detailed_route_s $detailed_time]
puts $report [format "%-22s %d" total_s        [expr {[clock seconds] - $::flow::started}]]
puts $report ""
puts $report [format "%-48s %6s %10s %6s" net pins length_um vias]
# A net that the change left with one pin, a driver whose loads all moved
# away, needs no wire.
dict for {name net} $changed {
    set wire [$net getWire]
    set length 0.0
    set vias 0
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        incr single
    } elseif {$wire ne "NULL"} {
        incr routed
        set length [expr {[$wire getLength] / double($dbu)}]
        set shapes [odb::dbWireShapeItr]
        set shape  [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} { if {[$shape isVia]} { incr vias } }
    }
    puts $report [format "%-48s %6d %10.2f %6d" $name [llength [$net getITerms]] $length $vias]
}
foreach name $moved { puts $report "moved held net $name" }
foreach name [dict keys $released] { puts $report "released net $name" }
puts $report ""
puts $report [format "%-22s %d" nets_routed $routed]
puts $report [format "%-22s %d" nets_single $single]
close $report
puts [exec cat $prefix.report]

# The routed DEF is written either way, and the round's outcome for the
# make rule that runs the rounds.
set handle [open $prefix.status w]
puts $handle "violations [expr {$violations}] moved [llength $moved] unrouted [expr {[dict size $changed] - $routed - $single}]"
close $handle
if {$routed + $single != [dict size $changed] || $violations || [llength $moved]} {
    error "eco_route: $routed of [expr {[dict size $changed] - $single}] nets routed, $violations router violations, [llength $moved] held nets moved"
}
