# ==============================================================================
# trees.tcl
# Buffered reset trees and local tie cells
# ==============================================================================

namespace eval flow {}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

# Splits a list of {item x y} at the median of its longer side until every
# group holds at most size items.
proc flow::cluster {points size} {
    if {[llength $points] <= $size} { return [list $points] }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set groups [expr {int(ceil([llength $points] / double($size)))}]
    set half [expr {int(ceil($groups / 2.0)) * $size}]
    if {$half >= [llength $sorted]} { set half [expr {[llength $sorted] / 2}] }
    concat [flow::cluster [lrange $sorted 0 [expr {$half - 1}]] $size] \
           [flow::cluster [lrange $sorted $half end] $size]
}

proc flow::centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
    }
    list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

proc flow::load_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend points [list $iterm $x $y]
    }
    return $points
}

# ------------------------------------------------------------------------------
# Buffers that placement added
# ------------------------------------------------------------------------------

# Timing-driven placement buffers high-fanout nets as it goes, with buffers
# and inverter pairs. Every load behind a net's buffers and inverters is
# joined to the net again and those cells are removed, so that the net's own
# tree can be built. A load behind an odd number of inverters would need the
# complement, which no such tree makes, so it stops the stage.
proc flow::flatten_tree {net} {
    set loads {}
    set cells {}
    set nets {}
    set stack [list [list $net 0]]
    while {[llength $stack]} {
        lassign [lindex $stack end] current parity
        set stack [lrange $stack 0 end-1]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match *_buf_* $master] || [string match *_inv_* $master]} {
                set next [expr {[string match *_inv_* $master] ? 1 - $parity : $parity}]
                lappend cells $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                        lappend stack [list [$output getNet] $next]
                    }
                }
            } else {
                if {$parity} { error "flatten_tree: [$inst getName] takes the complement of [$net getName]" }
                lappend loads $iterm
            }
        }
    }
    # A tree built in an earlier stage is kept from repair, and is taken
    # apart here all the same.
    $net setDoNotTouch 0
    foreach branch $nets { $branch setDoNotTouch 0 }
    foreach inst $cells { $inst setDoNotTouch 0 }
    foreach iterm $loads {
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    foreach inst $cells { odb::dbInst_destroy $inst }
    foreach branch $nets { odb::dbNet_destroy $branch }
    return [llength $cells]
}

# ------------------------------------------------------------------------------
# Reset trees
# ------------------------------------------------------------------------------

# Groups the loads of a net by place, at most fanout a group, and drives each
# group from a buffer at its centre, level by level, until the net's own
# driver has at most fanout loads. Returns the number of buffers.
proc flow::build_fanout_tree {net buffer fanout prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    if {$master eq "NULL"} { error "build_fanout_tree: no cell $buffer" }
    set count 0
    set level 0
    while {[llength [set points [flow::load_points $net]]] > $fanout} {
        set index 0
        foreach group [flow::cluster $points $fanout] {
            set name ${prefix}_${level}_$index
            set cell [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_net]
            foreach point $group {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $branch
            }
            foreach iterm [$cell getITerms] {
                if {[$iterm isOutputSignal]} { $iterm connect $branch }
                if {[$iterm isInputSignal]}  { $iterm connect $net }
            }
            $cell setLocation {*}[flow::centre $group]
            $cell setPlacementStatus PLACED
            incr index
            incr count
        }
        incr level
    }
    return $count
}

# Where a load lies more than length (um) from its driver, a chain of buffers
# evenly spaced on the way drives it, so that no wire of the tree is longer.
# Returns the number of buffers added.
proc flow::add_repeaters {net buffer length prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set step [expr {round($length * [$block getDbUnitsPerMicron])}]
    set driver [flow::driver_point $net]
    if {$driver eq ""} { error "add_repeaters: [$net getName] has no driver" }
    lassign $driver x0 y0
    set count 0
    foreach point [flow::load_points $net] {
        lassign $point iterm x1 y1
        set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set stages [expr {int(ceil(double($distance) / $step)) - 1}]
        if {$stages < 1} continue
        set source $net
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set name ${prefix}_$count
            set cell [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_net]
            foreach pin [$cell getITerms] {
                if {[$pin isInputSignal]}  { $pin connect $source }
                if {[$pin isOutputSignal]} { $pin connect $branch }
            }
            set fraction [expr {double($stage) / ($stages + 1)}]
            $cell setLocation [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]
            $cell setPlacementStatus PLACED
            set source $branch
            incr count
        }
        $iterm disconnect
        $iterm connect $source
    }
    return $count
}

proc flow::driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [[$iterm getInst] getLocation] x y }
            return [list $x $y]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return ""
}

# Every net of the tree below net, the net itself included.
proc flow::tree_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {![string match *_buf_* $master]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $nets
}

# A designed distribution: placement buffers removed, a tree of groups of at
# most fanout loads, repeaters on long wires, and every net of it kept from
# later repair. Returns the number of buffers.
proc flow::build_distribution {net buffer fanout length prefix} {
    flow::flatten_tree $net
    set count [flow::build_fanout_tree $net $buffer $fanout $prefix]
    set index 0
    foreach branch [flow::tree_nets $net] {
        incr count [flow::add_repeaters $branch $buffer $length ${prefix}_repeater_[incr index]]
    }
    foreach branch [flow::tree_nets $net] {
        $branch setDoNotTouch 1
        foreach iterm [$branch getITerms] {
            if {[$iterm isOutputSignal] && $branch ne $net} { [$iterm getInst] setDoNotTouch 1 }
        }
    }
    return $count
}

# Trees of the test ports, behind their port buffers.
proc flow::build_port_trees {ports buffer fanout length} {
    set block [ord::get_db_block]
    foreach name $ports {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "build_port_trees: no port $name" }
        set net [$bterm getNet]
        set loads [flow::load_points $net]
        if {[llength $loads] == 1} {
            foreach iterm [[[lindex $loads 0 0] getInst] getITerms] {
                if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
            }
        }
        set buffers [flow::build_distribution $net $buffer $fanout $length ${name}_tree]
        puts "trees: $name with $buffers buffers"
    }
}

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------

# Synthesis drives every constant input from one tie cell. Each group of at
# most fanout loads gets a tie cell of its own at its centre instead, and the
# shared net and its cell are removed. Tie cells under dont_touch, such as
# the spare islands' own, stay as they are. Returns the number of tie cells.
proc flow::split_ties {tie fanout} {
    lassign $tie cell_name pin_name
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell_name]
    if {$master eq "NULL"} { error "split_ties: no cell $cell_name" }
    set shared {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $cell_name} { lappend shared $inst }
    }
    set count 0
    foreach inst $shared {
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL" || [$inst isDoNotTouch]} continue
        flow::flatten_tree $net
        set points [flow::load_points $net]
        if {[llength $points] <= $fanout} continue
        set index 0
        foreach group [flow::cluster $points $fanout] {
            set name [$inst getName]_tie_$index
            set cell [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_net]
            foreach point $group {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$cell findITerm $pin_name] connect $branch
            $cell setLocation {*}[flow::centre $group]
            $cell setPlacementStatus PLACED
            incr index
            incr count
        }
        # Constant output ports keep the original cell.
        if {[llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    return $count
}
