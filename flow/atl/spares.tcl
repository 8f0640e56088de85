# ==============================================================================
# spares.tcl
# Spare cell islands of block atl
# ==============================================================================

namespace eval spares {}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc spares::dbu {value} { expr {round($value * [[ord::get_db_block] getDefUnits])} }

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Memories with their halos, the channel mouths, and the strip of 40 um in
# front of each word 0's pin edge.
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box  [$inst getBBox]
    set halo [spares::dbu $macros(halo)]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[regexp {u_word_0\W} [$inst getName]]} {
        set clear [spares::dbu $spares(word0_clear)]
        set edge [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
        lappend keepouts [list [expr {[$box xMin] - $clear}] [expr {$edge - $clear}] [expr {[$box xMax] + $clear}] [expr {$edge + $clear}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spares::overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# The rows that cross a point, by their lower edge.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[lindex $rows 0 4] getHeight]
set site_width [[lindex $rows 0 4] getWidth]

proc spares::row_at {x y} {
    foreach row $::rows {
        lassign $row bottom left right
        if {$bottom >= $y && $x >= $left && $x < $right} { return $row }
    }
    return {}
}

# ------------------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------------------

set tie_low   [$db findMaster [lindex $kit(tie_low) 0]]
set tie_high  [$db findMaster [lindex $kit(tie_high) 0]]
set tie_pin   [lindex $kit(tie_low) 1]
set scan_net  [[$block findBTerm $scan(enable)] getNet]
set placed    {}
set counts    [dict create]

proc spares::net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "spares: net $name not made" }
    return $net
}

proc spares::clock_nets {clock} {
    global spares
    set block [ord::get_db_block]
    lassign $spares(clock,$clock) port synchronizer
    set clock_net [[$block findBTerm $port] getNet]
    set inst [$block findInst $synchronizer]
    if {$clock_net eq "NULL" || $inst eq "NULL"} { error "spares: no clock $port or reset $synchronizer" }
    list $clock_net [[$inst findITerm X] getNet]
}

# Lays the cells of an island out in rows from its lower left corner, each
# row at most spares(width) wide, with spares(gap_sites) free sites after
# each cell, and ties every input in groups of tie_fanout. Returns 0 where
# the island would overlap a keep-out.
proc spares::island {name x y cells flops {high 0}} {
    global spares db block keepouts placed counts tie_low tie_pin scan_net row_height site_width
    set masters {}
    foreach {master count} $cells {
        for {set index 0} {$index < $count} {incr index} { lappend masters [$db findMaster $master] }
    }
    foreach {clock count} $flops {
        for {set index 0} {$index < $count} {incr index} { lappend masters [list [$db findMaster $spares(flop)] $clock] }
    }
    set inputs 0
    foreach item $masters {
        foreach mterm [[lindex $item 0] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK RESET_B SCE SCD}} { incr inputs }
        }
    }
    set ties [expr {($inputs + $spares(tie_fanout) - 1) / $spares(tie_fanout)}]
    set masters [concat [lrepeat $ties $tie_low] [expr {$high ? [list $::tie_high] : {}}] $masters]

    # Layout
    set width  [dbu $spares(width)]
    set start  [row_at [dbu $x] [dbu $y]]
    if {![llength $start]} { return 0 }
    set left   [expr {[lindex $start 1] + (([dbu $x] - [lindex $start 1]) / $site_width) * $site_width}]
    set bottom [lindex $start 0]
    set cursor $left
    set layout {}
    foreach item $masters {
        set master [lindex $item 0]
        if {$cursor + [$master getWidth] > $left + $width} {
            set cursor $left
            set bottom [expr {$bottom + $row_height}]
        }
        set row [row_at $cursor $bottom]
        if {![llength $row] || [lindex $row 0] != $bottom} { return 0 }
        lappend layout [list $item $cursor $bottom [lindex $row 3]]
        set cursor [expr {$cursor + [$master getWidth] + $spares(gap_sites) * $site_width}]
    }
    set box [list $left [lindex $start 0] [expr {$left + $width}] [expr {$bottom + $row_height}]]
    if {[overlaps $box $keepouts] || [overlaps $box $placed]} { return 0 }
    lappend placed $box

    # Cells
    set tie_nets {}
    set tie_loads 0
    set index 0
    foreach entry $layout {
        lassign $entry item cx cy orient
        set master [lindex $item 0]
        set kind [string map {sg13g2_ {}} [$master getName]]
        set inst [odb::dbInst_create $block $master "spare_${name}_${kind}_$index"]
        $inst setOrient $orient
        $inst setLocation $cx $cy
        $inst setPlacementStatus FIRM
        incr index
        dict incr counts [$master getName]
        if {$master eq $::tie_high} {
            $inst setDoNotTouch 1
            continue
        }
        if {$master eq $tie_low} {
            set net [net "spare_${name}_low_[llength $tie_nets]"]
            [$inst findITerm $tie_pin] connect $net
            lappend tie_nets $net
            $inst setDoNotTouch 1
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            switch [$mterm getName] {
                CLK     { $iterm connect [lindex [clock_nets [lindex $item 1]] 0] }
                RESET_B { $iterm connect [lindex [clock_nets [lindex $item 1]] 1] }
                SCE     { $iterm connect $scan_net }
                SCD     { }
                default {
                    $iterm connect [lindex $tie_nets [expr {$tie_loads / $spares(tie_fanout)}]]
                    incr tie_loads
                }
            }
        }
        if {[llength $item] == 1} { $inst setDoNotTouch 1 }
    }
    return 1
}

# ------------------------------------------------------------------------------
# Site islands
# ------------------------------------------------------------------------------

set sites {}
foreach {name x y flops content} $spares(sites) {
    set cells [concat {*}[lmap {type count} $content { list sg13g2_$type $count }]]
    set width $spares(width)
    set gap $spares(gap_sites)
    set spares(width) $spares(site_width)
    set spares(gap_sites) $spares(site_gap_sites)
    set done [spares::island $name $x $y $cells $flops 1]
    set spares(width) $width
    set spares(gap_sites) $gap
    if {!$done} { error "spares: site island $name at $x $y meets a keep-out or another island" }
    lappend sites [list $x $y]
}

# ------------------------------------------------------------------------------
# Registers at fixed places
# ------------------------------------------------------------------------------

foreach {name x y} $spares(registers) {
    set found [lmap inst [$block getInsts] { if {![string match "${name}\$*" [$inst getName]] && [$inst getName] ne $name} continue; set inst }]
    if {[llength $found] != 1} { error "spares: [llength $found] registers named $name" }
    set inst [lindex $found 0]
    set row [spares::row_at [spares::dbu $x] [spares::dbu $y]]
    if {![llength $row]} { error "spares: no row for register $name at $x $y" }
    set left [expr {[lindex $row 1] + (([spares::dbu $x] - [lindex $row 1]) / $site_width) * $site_width}]
    set box [list $left [lindex $row 0] [expr {$left + [[$inst getMaster] getWidth]}] [expr {[lindex $row 0] + $row_height}]]
    if {[spares::overlaps $box $keepouts] || [spares::overlaps $box $placed]} { error "spares: register $name at $x $y meets a keep-out or an island" }
    lappend placed $box
    $inst setOrient [lindex $row 3]
    $inst setLocation $left [lindex $row 0]
    $inst setPlacementStatus FIRM
    puts "spares: register [$inst getName] fixed at $x $y"
}

# ------------------------------------------------------------------------------
# Field islands
# ------------------------------------------------------------------------------

# Columns of the grid over the core, rows over the bands, one column of
# islands down each inner channel, and the top row between the buckets. A
# grid point near a site island, or on a keep-out, is left out.
set core [$block getCoreArea]
set columns {}
for {set x [expr {[$core xMin] / double($dbu) + $spares(pitch_x) / 2}]} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + $spares(pitch_x)}]} {
    lappend columns $x
}
set points {}
foreach y $spares(band_rows) { foreach x $columns { lappend points [list $x $y] } }
foreach x $columns { lappend points [list $x $spares(top_row)] }
set lane_columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend lane_columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
}
set lane_columns [lsort -unique -integer -index 0 $lane_columns]
foreach west [lrange $lane_columns 0 end-1] east [lrange $lane_columns 1 end] {
    set x [expr {([lindex $west 1] + [lindex $east 0]) / 2.0 / $dbu - $spares(width) / 2}]
    foreach y $spares(channel_rows) { lappend points [list $x $y] }
}

set field 0
set skipped 0
foreach point $points {
    lassign $point x y
    set near 0
    foreach site $sites {
        if {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]) < $spares(site_clear)} { set near 1 }
    }
    if {$near} { incr skipped; continue }
    set flops [expr {$field % 2 ? {clk 1} : {}}]
    if {[spares::island [format "f%02d" $field] $x $y $spares(field) $flops]} {
        incr field
    } else {
        incr skipped
    }
}

set total 0
dict for {master count} $counts { incr total $count }
puts "spares: [llength $sites] site islands, $field field islands, $skipped grid points left out, $total cells"
dict for {master count} [lsort -stride 2 $counts] { puts [format "spares: %-24s %4d" $master $count] }
