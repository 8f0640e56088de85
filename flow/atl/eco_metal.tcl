# ==============================================================================
# eco_metal.tcl
# Metal-only functional change on the base's spare cells
# ==============================================================================

# ECO_STEP names the step (edit or final), ECO_BASE the base build folder and
# ECO_PATCH the spare-only patch. The edit takes spares for the patch's cells
# and moves pins only; the held route between the two steps routes the nets
# that the edit changed.

source flow/lib/common.tcl
source flow/lib/timing.tcl
source flow/lib/scan.tcl
source flow/lib/trees.tcl

set step $::env(ECO_STEP)
flow::begin eco_$step
uplevel #0 [list source flow/$::flow::block/clock.tcl]
uplevel #0 [list source flow/$::flow::block/route.tcl]
namespace eval eco {}

# A data net with room under the kit's fanout limit is taken before a nearer
# one without. A spare farther than reach_um from its cell's place is listed.
set eco(max_fanout) 8
set eco(reach_um)   250.0
set eco(pin_halo_um)  0.2
# A spare buf_8 or buf_4 and its wire took 0.76 to 0.85 ns a millimetre on
# eco-09's worst paths.
set eco(wire_ns_per_um) 0.001
set eco(end_levels)     2
set eco(refine_um)       300.0
set eco(refine_pins)     16
set eco(refine_gain_um)  5.0
set eco(refine_passes)   3
set eco(drive_um)   150.0
set eco(buffer_ns)  0.12
# The base holds one buf_8 in each site island, 17 in all, which the first
# buffers of eco-15's edit took whether their paths needed them or not; the
# rule takes buf_4 spares, and the timing trades below a buf_8 where it helps.
set eco(drive_masters) {sg13g2_buf_4}
set eco(time_target_ns) 0.40
set eco(time_detour)    1.1
# The fix aims 0.30 ns above zero: fixes judged +0.05 ns routed at
# +0.019 and -0.022 ns (eco-22, eco-23), one judged +0.15 ns at -0.022 ns
# (eco-26), and three judged +0.30 ns at +0.237 ns (a probe on eco-26's
# first pass).
set eco(fix_target_ns)  0.30
set eco(time_choices)   4
set eco(time_trials)    600
set eco(insert_um)      100.0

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
    if {$net ne "NULL"} {
        dict set ::eco::touched [$net getName] 1
        dict set ::eco::dirty [$net getName] 1
    }
}

# The base keeps its reset and test-port trees from repair. A new load joins
# such a net all the same, and the net stays kept.
proc eco::connect {iterm net} {
    set inst [$iterm getInst]
    set fixed [$inst isDoNotTouch]
    $inst setDoNotTouch 0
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
    $inst setDoNotTouch $fixed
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
# Spares
# ------------------------------------------------------------------------------

proc eco::on_tie {iterm} {
    set net [$iterm getNet]
    expr {$net ne "NULL" && [string match spare_*_low_* [$net getName]]}
}

proc eco::clock_cover {layers bucket} {
    set block [ord::get_db_block]
    set cover {}
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ni $layers} continue
            } elseif {[[$shape getTechLayer] getName] ni $layers} continue
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            for {set bx [expr {[$shape xMin] / $bucket}]} {$bx <= [$shape xMax] / $bucket} {incr bx} {
                for {set by [expr {[$shape yMin] / $bucket}]} {$by <= [$shape yMax] / $bucket} {incr by} {
                    dict lappend cover $bx,$by $box
                }
            }
        }
    }
    return $cover
}

proc eco::covered {inst cover bucket halo} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL}} continue
        set pin [$iterm getBBox]
        set x0 [expr {[$pin xMin] - $halo}]
        set y0 [expr {[$pin yMin] - $halo}]
        set x1 [expr {[$pin xMax] + $halo}]
        set y1 [expr {[$pin yMax] + $halo}]
        for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
            for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
                if {![dict exists $cover $bx,$by]} continue
                foreach box [dict get $cover $bx,$by] {
                    lassign $box a0 b0 a1 b1
                    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
                }
            }
        }
    }
    return 0
}

# Free spares by type.
proc eco::free_spares {insts} {
    global spares route eco
    set block [ord::get_db_block]
    # A spare gate is free while its output has no net, a spare flop or diode
    # while its data pin is on its island's tie net.
    set free {}
    foreach inst $insts {
        if {![string match spare_* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {$master eq $spares(flop)} {
            if {![eco::on_tie [$inst findITerm D]]} continue
        } elseif {$master eq $route(diode)} {
            if {![eco::on_tie [$inst findITerm A]]} continue
        } elseif {$master in $spares(gates)} {
            set busy 0
            foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set busy 1 } }
            if {$busy} continue
        } else continue
        dict lappend free $master $inst
    }

    # A spare with a clock net's wiring over one of its pins on Metal1 or
    # Metal2 (a Via1 or Via2 included) is not taken: the held route keeps
    # every clock wire, and could reach that pin only through it (a short
    # at lane 2's queue island in the held routes of runs 36 and 37).
    set bucket [expr {10 * [$block getDefUnits]}]
    set cover [eco::clock_cover {Metal1 Metal2} $bucket]
    set covered {}
    dict for {master insts} $free {
        dict set free $master [lmap inst $insts {
            if {[eco::covered $inst $cover $bucket [expr {round($eco(pin_halo_um) * [$block getDefUnits])}]]} {
                lappend covered [$inst getName]
                continue
            }
            set inst
        }]
    }
    set ::eco::covered_spares $covered
    puts "eco: [llength $covered] free spares under clock wiring, not taken"
    dict for {master insts} $free { puts [format "eco: %-22s %4d free" $master [llength $insts]] }
    return $free
}

# ------------------------------------------------------------------------------
# Drivers
# ------------------------------------------------------------------------------

proc eco::box_span {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
proc eco::nearest_free {master xy} {
    upvar #0 free free
    if {![dict exists $free $master]} { return {} }
    set best {}
    foreach spare [dict get $free $master] {
        set distance [distance $xy [center $spare]]
        if {![llength $best] || $distance < [lindex $best 1]} { set best [list $spare $distance] }
    }
    return $best
}
# ns per um of wire that a driver of each type takes, with the cell's
# own delay, from the slow corner's paths of eco-14: 0.55 for a buf_8,
# 0.75 for a buf_4; the rest, weak gates, 1.5.
proc eco::drive_rate {master} {
    switch -glob $master {
        *_buf_16 - *_buf_8 { return 0.00055 }
        *_buf_4            { return 0.00075 }
        *_buf_2            { return 0.0010 }
        default            { return 0.0015 }
    }
}

# ------------------------------------------------------------------------------
# Timing steps
# ------------------------------------------------------------------------------

# Spares of the change on a failing path trade places with free spares of
# their type, buffers go or come, and a step stays where it gains (the
# edit's and the fix's timing passes below). Each spare's base ties are in
# the global spare_ties (spare/pin to net).
proc eco::disconnect {iterm} {
    set inst [$iterm getInst]
    set fixed [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    $inst setDoNotTouch $fixed
}
# Spare b takes the nets of spare a, and a goes back to its base ties.
proc eco::trade {a b} {
    set pins {}
    foreach iterm [$a getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lappend pins [list [[$iterm getMTerm] getName] [$iterm getNet]]
    }
    foreach item $pins {
        lassign $item pin net
        set from [$a findITerm $pin]
        set key "[$a getName]/$pin"
        if {[dict exists $::spare_ties $key]} {
            connect $from [[ord::get_db_block] findNet [dict get $::spare_ties $key]]
        } else {
            disconnect $from
        }
        set to [$b findITerm $pin]
        if {$to eq "NULL"} { error "eco: no pin $pin on spare [$b getName]" }
        if {$net ne "NULL"} { connect $to $net } else { disconnect $to }
    }
}
# A spare buffer of the change leaves its loads to its input net and
# goes back to its base tie; with undo, it takes them again.
proc eco::unbuffer {buffer {undo {}}} {
    set in [[$buffer findITerm A] getNet]
    set out [[$buffer findITerm X] getNet]
    if {[llength $undo]} {
        lassign $undo in out loads
        connect [$buffer findITerm A] $in
        connect [$buffer findITerm X] $out
        foreach load $loads { connect $load $out }
        return {}
    }
    set loads [lmap iterm [$out getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    foreach load $loads { connect $load $in }
    disconnect [$buffer findITerm X]
    set key "[$buffer getName]/A"
    connect [$buffer findITerm A] [[ord::get_db_block] findNet [dict get $::spare_ties $key]]
    list $in $out $loads
}
# A spare buffer takes one load of a net on a branch of its own; with
# undo, the load goes back and the branch goes.
proc eco::insert {load buffer {undo {}} {source {}}} {
    set block [ord::get_db_block]
    if {[llength $undo]} {
        lassign $undo net branch
        connect $load $net
        disconnect [$buffer findITerm X]
        connect [$buffer findITerm A] [$block findNet [dict get $::spare_ties "[$buffer getName]/A"]]
        lappend ::eco::spent_nets [$branch getName]
        return {}
    }
    set net [$load getNet]
    if {$source eq ""} { set source $net }
    set name "[$net getName]_spare_drive"
    for {set n 2} {[$block findNet $name] ne "NULL"} {incr n} { set name "[$net getName]_spare_drive_$n" }
    set branch [odb::dbNet_create $block $name]
    connect $load $branch
    connect [$buffer findITerm A] $source
    connect [$buffer findITerm X] $branch
    list $net $branch
}
proc eco::shortfall {target} {
    eco::settle
    set sum 0.0
    set worst ""
    foreach end [find_timing_paths -path_delay max -scenes func_slow -group_path_count 1000 -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
        set slack [expr {[$end slack] * 1e9}]
        set sum [expr {$sum + $target - $slack}]
        if {$worst eq ""} { set worst [list $end $slack] }
    }
    list $sum $worst
}
proc eco::trade_candidates {spare pool count} {
    set points {}
    set all {}
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set xy [source_xy $net]
            if {[llength $xy]} { lappend points $xy; lappend all $xy }
        } else {
            set loads [lmap other [$net getITerms] { if {![$other isInputSignal]} continue; center [$other getInst] }]
            foreach bterm [$net getBTerms] { lassign [$bterm getFirstPinLocation] found x y; if {$found} { lappend loads [list $x $y] } }
            if {![llength $loads]} continue
            set mean [list [expr {[tcl::mathop::+ {*}[lmap xy $loads { lindex $xy 0 }]] / [llength $loads]}] \
                           [expr {[tcl::mathop::+ {*}[lmap xy $loads { lindex $xy 1 }]] / [llength $loads]}]]
            lappend points $mean
            lappend all {*}$loads
        }
    }
    if {[llength $all]} {
        lappend points [list [expr {[tcl::mathop::+ {*}[lmap xy $all { lindex $xy 0 }]] / [llength $all]}] \
                             [expr {[tcl::mathop::+ {*}[lmap xy $all { lindex $xy 1 }]] / [llength $all]}]]
    }
    set found {}
    foreach xy $points {
        set near [lsort -integer -index 1 [lmap other $pool { list $other [distance $xy [center $other]] }]]
        foreach item [lrange $near 0 [expr {$count - 1}]] { dict set found [lindex $item 0] 1 }
    }
    dict keys $found
}

# Changed nets take placement parasitics with wire lengthened by
# time_detour, for the held route's way round the held wires. The edit
# times every net so, and the timer keeps the estimates of the nets that a
# step or its undo touches up to date itself. The fix reads an extraction
# at the slow corner (SPEF) for the nets that no step has touched: the
# timer does not estimate such a net again when a trial changes it (a pass
# of the edit on the base's extraction read lane 1's s2_past_last (run44)
# 0.129 ns short where parasitics made afresh read 1.255 ns), so each
# trial's nets are estimated again before it is judged, the parasitics are
# made afresh after its undo, and the extraction is cut again after every
# step that stays.
proc eco::timing_parasitics {spef} {
    global eco kit
    ::set_wire_rc -signal -resistance [expr {$eco(time_detour) * [lindex $kit(signal_rc) 0]}] \
        -capacitance [expr {$eco(time_detour) * [lindex $kit(signal_rc) 1]}]
    set ::eco::spef $spef
    set ::eco::spef_cut $spef
    eco::refresh
}

proc eco::refresh {} {
    estimate_parasitics -placement
    if {$::eco::spef ne ""} { read_spef $::eco::spef_cut }
    set ::eco::dirty {}
}

proc eco::settle {} {
    if {![info exists ::eco::dirty]} return
    if {$::eco::spef ne ""} {
        foreach name [dict keys $::eco::dirty] {
            set net [get_nets -quiet [string map {\\ {}} $name]]
            if {[llength $net] != 1} { set net [get_nets -quiet $name] }
            if {[llength $net] == 1} { est::estimate_parasitic_net $net }
        }
    }
    set ::eco::dirty {}
}

# After a trial's undo, and after a step that stays, with the extraction
# cut again without every net touched so far.
proc eco::after_trial {} {
    if {$::eco::spef ne ""} { eco::refresh }
}

proc eco::after_step {} {
    global design
    if {$::eco::spef eq ""} return
    set handle [open $design(build)/eco_timing.nets w]
    foreach net [[ord::get_db_block] getNets] { if {![dict exists $::eco::touched [$net getName]]} { puts $handle [$net getName] } }
    close $handle
    puts [exec python3 scripts/spef_keep.py $::eco::spef $design(build)/eco_timing.nets $design(build)/eco_timing.slow.spef]
    set ::eco::spef_cut $design(build)/eco_timing.slow.spef
    eco::refresh
}

# The pass itself. The globals free (free spares by type), spare_role (the
# change's spares, as gate or buffer) and trades (the steps kept) are kept
# up to date.
proc eco::timing_pass {target limit} {
    global eco
    if {![info exists ::eco::spent_nets]} { set ::eco::spent_nets {} }
    upvar #0 free free spare_role spare_role trades trades
    set block [ord::get_db_block]
    set dbu_um [$block getDefUnits]
    lassign [eco::shortfall $target] cost worst
    puts [format "eco: timing before trades: %d endpoints short of %.2f ns, worst %s" \
        [llength [find_timing_paths -path_delay max -scenes func_slow -group_path_count 1000 -endpoint_path_count 1 -slack_max $target]] \
        $target [expr {$worst eq "" ? "none" : [format %.3f [lindex $worst 1]]}]]
    set trials 0
    set settled {}
    while {$worst ne "" && $trials < $limit} {
        set end [lindex $worst 0]
        set endpoint [get_full_name [$end pin]]
        if {[dict exists $settled $endpoint]} {
            # The worst endpoint can gain no more: the next one that can.
            set next ""
            foreach other [find_timing_paths -path_delay max -scenes func_slow -group_path_count 1000 -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
                if {![dict exists $settled [get_full_name [$other pin]]]} { set next $other; break }
            }
            if {$next eq ""} break
            set end $next
            set endpoint [get_full_name [$end pin]]
        }
        set on_path {}
        foreach pin [[$end path] pins] {
            set name [get_full_name [$pin instance]]
            if {[dict exists $spare_role $name] && $name ni $on_path} { lappend on_path $name }
        }
        set gained 0
        foreach name $on_path {
            set spare [$block findInst $name]
            set master [[$spare getMaster] getName]
            set masters [expr {[lindex [dict get $spare_role $name] 0] eq "buffer" ? {sg13g2_buf_8 sg13g2_buf_4} : [list $master]}]
            set others {}
            foreach type $masters {
                if {![dict exists $free $type]} continue
                foreach other [eco::trade_candidates $spare [dict get $free $type] $eco(time_choices)] { if {$other ni $others} { lappend others $other } }
            }
            set best [list {} $cost]
            foreach other $others {
                if {$trials >= $limit} break
                incr trials
                # A gate whose output feeds a spare buffer of the change
                # takes it along: the free buffer nearest its new place.
                set move [list [list $spare $other]]
                set output [lindex [lmap iterm [$spare getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
                if {[lindex [dict get $spare_role $name] 0] eq "gate" && [$output getNet] ne "NULL"} {
                    foreach load [[$output getNet] getITerms] {
                        set follower [$load getInst]
                        if {![$load isInputSignal] || ![dict exists $spare_role [$follower getName]] || [lindex [dict get $spare_role [$follower getName]] 0] ne "buffer"} continue
                        set near [eco::nearest_free sg13g2_buf_8 [eco::center $other]]
                        if {![llength $near] || [lindex $near 1] > $eco(drive_um) * $dbu_um} { set near [eco::nearest_free sg13g2_buf_4 [eco::center $other]] }
                        if {[llength $near] && [lindex $near 1] < [eco::distance [eco::center $other] [eco::center $follower]]} { lappend move [list $follower [lindex $near 0]] }
                        break
                    }
                }
                set touched $eco::touched
                foreach pair $move { eco::trade {*}$pair }
                lassign [eco::shortfall $target] trial_cost
                foreach pair [lreverse $move] { eco::trade [lindex $pair 1] [lindex $pair 0] }
                set eco::touched $touched
                eco::after_trial
                if {$trial_cost < [lindex $best 1] - 0.001} { set best [list $move $trial_cost] }
            }
            # A buffer may also go: its driver then drives its loads.
            if {[lindex [dict get $spare_role $name] 0] eq "buffer" && $trials < $limit} {
                incr trials
                set touched $eco::touched
                set undo [eco::unbuffer $spare]
                lassign [eco::shortfall $target] trial_cost
                eco::unbuffer $spare $undo
                set eco::touched $touched
                eco::after_trial
                if {$trial_cost < [lindex $best 1] - 0.001} { set best [list [list [list $spare {}]] $trial_cost] }
            }
            set move [lindex $best 0]
            if {![llength $move]} continue
            foreach pair $move {
                lassign $pair from to
                if {$to eq ""} {
                    eco::unbuffer $from
                    dict lappend free [[$from getMaster] getName] $from
                    dict unset spare_role [$from getName]
                    lappend trades [list [$from getName] "(none)" [format %.3f [expr {$cost - [lindex $best 1]}]]]
                    continue
                }
                eco::trade $from $to
                set from_master [[$from getMaster] getName]
                set to_master [[$to getMaster] getName]
                dict set free $to_master [lsearch -all -inline -not -exact [dict get $free $to_master] $to]
                dict lappend free $from_master $from
                set role [dict get $spare_role [$from getName]]
                dict unset spare_role [$from getName]
                dict set spare_role [$to getName] $role
                lappend trades [list [$from getName] [$to getName] [format %.3f [expr {$cost - [lindex $best 1]}]]]
            }
            eco::after_step
            lassign [eco::shortfall $target] cost
            set gained 1
        }
        # A long hop on the path may take a free spare buffer for its load
        # alone, a sixth or half of the way along: a changed net's, or a
        # base net's where the base left a weak gate driving far, since the
        # stage-1 compares that the change reads arrive 1.3 ns later in
        # one placement than in another (lane 0, run37 and run42).
        set end [lindex [find_timing_paths -path_delay max -scenes func_slow -to [get_pins $endpoint]] 0]
        set names [lmap pin [[$end path] pins] { get_full_name $pin }]
        for {set i 0} {$i < [llength $names] - 1 && $trials < $limit} {incr i} {
            regexp {^(.*)/([^/]+)$} [lindex $names $i] -> load_name load_pin
            regexp {^(.*)/([^/]+)$} [lindex $names [expr {$i + 1}]] -> drive_name drive_pin
            if {$load_name eq $drive_name} continue
            set load_inst [eco::inst $load_name]
            set drive_inst [eco::inst $drive_name]
            if {$load_inst eq "NULL" || $drive_inst eq "NULL"} continue
            set load [$load_inst findITerm $load_pin]
            if {$load eq "NULL" || ![$load isInputSignal] || [$load getNet] eq "NULL"} continue
            set net [$load getNet]
            if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
            set from [eco::center $drive_inst]
            set to [eco::center $load_inst]
            if {[eco::distance $from $to] <= $eco(insert_um) * $dbu_um} continue
            # Where the hop's driver is a buffer, the new one may take the
            # buffer's input instead, passing it by: the patch rewires a
            # base buffer ahead of a clock gate's copies, which may stand
            # far off the change's way (250 um west of lane 1's queue
            # island, eco-18). The buffer's input takes one more load, so a
            # net at the fanout limit is passed over (eco-24 gave lane 2's
            # s2_record nine).
            set sources [list [list $net $from]]
            if {[string match sg13g2_buf_* [[$drive_inst getMaster] getName]]} {
                set input [[$drive_inst findITerm A] getNet]
                if {$input ne "NULL" && [$input getSigType] eq "SIGNAL" && ![$input isDoNotTouch] && ![llength [$input getBTerms]]
                    && [eco::sinks $input] < $eco(max_fanout) && [llength [eco::source_xy $input]]} {
                    lappend sources [list $input [eco::source_xy $input]]
                }
            }
            set candidates {}
            foreach item $sources {
                lassign $item source start
                foreach share {0.17 0.5} {
                    set xy [list [expr {round([lindex $start 0] + $share * ([lindex $to 0] - [lindex $start 0]))}] [expr {round([lindex $start 1] + $share * ([lindex $to 1] - [lindex $start 1]))}]]
                    foreach {type count} {sg13g2_buf_8 2 sg13g2_buf_4 1} {
                        if {![dict exists $free $type]} continue
                        set near [lsort -integer -index 1 [lmap other [dict get $free $type] { list $other [eco::distance $xy [eco::center $other]] }]]
                        foreach near_item [lrange $near 0 [expr {$count - 1}]] {
                            if {[list [lindex $near_item 0] $source] ni $candidates} { lappend candidates [list [lindex $near_item 0] $source] }
                        }
                    }
                }
            }
            set best [list "" $cost ""]
            foreach candidate $candidates {
                lassign $candidate buffer source
                if {$trials >= $limit} break
                incr trials
                set touched $eco::touched
                set undo [eco::insert $load $buffer {} $source]
                lassign [eco::shortfall $target] trial_cost
                eco::insert $load $buffer $undo
                set eco::touched $touched
                eco::after_trial
                if {$trial_cost < [lindex $best 1] - 0.001} { set best [list $buffer $trial_cost $source] }
            }
            lassign $best buffer best_cost source
            if {$buffer eq ""} continue
            set undo [eco::insert $load $buffer {} $source]
            set type [[$buffer getMaster] getName]
            dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $buffer]
            dict set spare_role [$buffer getName] [list buffer [$buffer getName]]
            lappend trades [list "(new)" [$buffer getName] [format %.3f [expr {$cost - [lindex $best 1]}]]]
            eco::after_step
            lassign [eco::shortfall $target] cost
            set gained 1
            break
        }
        if {!$gained} { dict set settled $endpoint 1 }
        lassign [eco::shortfall $target] cost worst
    }
    foreach name [lsort -unique $::eco::spent_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
    set ::eco::spent_nets {}
    puts [format "eco: %d trades kept of %d tried; %s" [llength $trades] $trials \
        [expr {$worst eq "" ? "no endpoint short" : [format "worst %.3f ns at %s" [lindex $worst 1] [get_full_name [[lindex $worst 0] pin]]]}]]
}

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------

# The patch's cells are made as stand-ins, connected and given the places
# that their connections ask for, exactly as a placed change would have
# them. Each then hands its connections to a free spare of its type near
# that place and is deleted, so that no cell is added, moved or resized.
if {$step eq "edit"} {
    flow::read_kit {slow fast}
    read_db $::env(ECO_BASE)/final.odb
    set ::clock_tree_built 1
    flow::read_constraints
    set_propagated_clock [all_clocks]
    flow::set_parasitics
    flow::dont_use

    set block [ord::get_db_block]
    set db    [ord::get_db]
    set eco::touched {}
    set eco::high_nets {}
    set base_insts [$block getInsts]
    set base_places {}
    foreach inst $base_insts { dict set base_places [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]] }
    # The tie net of each spare's input in the base, for a spare that the
    # change takes and then gives back.
    set spare_ties {}
    foreach inst $base_insts {
        if {![string match spare_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { dict set spare_ties "[$inst getName]/[[$iterm getMTerm] getName]" [[$iterm getNet] getName] }
        }
    }
    set handle [open $design(build)/eco_edit.ties w]
    dict for {key net} $spare_ties { puts $handle "$key $net" }
    close $handle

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
        if {$kind eq "gate" && $master ni [concat $spares(gates) $kit(tie_high) $kit(tie_low)]} { error "eco: $name is a $master, which no spare is" }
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

    # --------------------------------------------------------------------------
    # Free spares
    # --------------------------------------------------------------------------

    set free [eco::free_spares $base_insts]

    # --------------------------------------------------------------------------
    # Order of the patch's cells
    # --------------------------------------------------------------------------

    # Cells in the cones of the lane loop's registers take their spares
    # first: the stepper's past-last flag and the list's credits.
    proc eco::fanin_cells {net cells} {
        set found {}
        set stack [list $net]
        set seen {}
        while {[llength $stack]} {
            set net [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            set driver [driver $net]
            if {$driver eq "NULL" || ![dict exists $cells [$driver getName]]} continue
            dict set found [$driver getName] 1
            foreach iterm [$driver getITerms] { if {[$iterm isInputSignal]} { lappend stack [$iterm getNet] } }
        }
        dict keys $found
    }
    set loop_cells {}
    foreach inst $base_insts {
        if {![regexp {^u_lane_\d+\.u_(stepper\.s2_past_last|list\.credits)} [$inst getName]]} continue
        set data [$inst findITerm D]
        if {$data eq "NULL"} continue
        foreach name [eco::fanin_cells [$data getNet] $new_cells] { dict set loop_cells $name 1 }
    }
    puts "eco: [dict size $loop_cells] cells in the lane loops' cones"

    # The cells that end a lane loop's cone, up to end_levels from its
    # register, stand at the register, so that a cone whose inputs come from
    # afar crosses once, behind a spare buffer, rather than twice behind
    # weak gates: at the weighted mean, lane 1's cone from the stage-1
    # compares to s2_past_last, 1,100 um apart, took two long hops and
    # missed setup by 0.585 ns (eco-09).
    set loop_ends 0
    foreach inst $base_insts {
        if {![regexp {^u_lane_\d+\.u_(stepper\.s2_past_last|list\.credits)} [$inst getName]]} continue
        set data [$inst findITerm D]
        if {$data eq "NULL"} continue
        set level_nets [list [$data getNet]]
        for {set level 0} {$level < $eco(end_levels)} {incr level} {
            set next {}
            foreach net $level_nets {
                if {$net eq "NULL"} continue
                set driver [eco::driver $net]
                if {$driver eq "NULL" || ![dict exists $new_cells [$driver getName]]} continue
                dict set anchors_all [$driver getName] [list [list $inst 1.0]]
                incr loop_ends
                foreach iterm [$driver getITerms] { if {[$iterm isInputSignal]} { lappend next [$iterm getNet] } }
            }
            set level_nets $next
        }
    }
    puts "eco: $loop_ends cells stand at the end of their lane loop's cone"

    # --------------------------------------------------------------------------
    # Spares for the patch's cells
    # --------------------------------------------------------------------------

    # Loop cells first, then the rest. In each group the pair of cell and
    # free spare with the least distance from the cell's place is taken,
    # and the places of the cells still waiting are worked out again with
    # the spares taken so far, so that each cone follows its first cells.
    # A flop must be on its register's clock.
    set register_clock {}
    foreach item $deferred {
        lassign $item kind iterm nets
        if {$kind ne "clock"} continue
        set register [[$iterm getInst] getName]
        set roots {}
        foreach net $nets {
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "CLK"} { lappend roots [scan::clock_root [$sink getInst]]; break }
            }
        }
        dict set register_clock $register [lsort -unique $roots]
    }
    proc eco::candidates {cell xy free register_clock} {
        set master [[$cell getMaster] getName]
        if {![dict exists $free $master]} { return {} }
        set spares [dict get $free $master]
        if {[dict exists $register_clock [$cell getName]]} {
            set roots [dict get $register_clock [$cell getName]]
            set spares [lmap spare $spares { if {[scan::clock_root $spare] ni $roots} continue; set spare }]
        }
        # Site islands were sized for the change's cones, so a cell takes
        # a field island's spare only when no site island has its type free
        # within reach_um of its place: nearest spares alone spread the
        # cones over the die (eco-05), and site islands alone sent a type
        # that its own island lacks to another lane's (eco-08).
        set reach [expr {$::eco(reach_um) * [[ord::get_db_block] getDefUnits]}]
        set site [lmap spare $spares {
            if {[regexp {^spare_f\d+_} [$spare getName]] || [distance $xy [center $spare]] > $reach} continue
            set spare
        }]
        if {[llength $site]} { return $site }
        return $spares
    }
    set taken {}
    set far {}
    foreach group [list loop rest] {
        set waiting [dict keys $new_cells]
        set waiting [lmap name $waiting {
            set cell [dict get $new_cells $name]
            set master [[$cell getMaster] getName]
            if {$master in [list [lindex $kit(tie_high) 0] [lindex $kit(tie_low) 0]]} continue
            if {($group eq "loop") != [dict exists $loop_cells $name]} continue
            set name
        }]
        while {[llength $waiting]} {
            foreach name $waiting {
                set xy [eco::weighted_mean [dict get $anchors_all $name] $places]
                if {[llength $xy]} { dict set places $name $xy }
            }
            set best ""
            foreach name $waiting {
                set cell [dict get $new_cells $name]
                foreach spare [eco::candidates $cell [dict get $places $name] $free $register_clock] {
                    set distance [eco::distance [dict get $places $name] [eco::center $spare]]
                    if {$best eq "" || $distance < [lindex $best 2]} { set best [list $name $spare $distance] }
                }
            }
            if {$best eq ""} {
                error "eco: no free spare for [join [lmap name $waiting { list $name [[[dict get $new_cells $name] getMaster] getName] }] {, }]"
            }
            lassign $best name spare distance
            set master [[$spare getMaster] getName]
            dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
            dict set taken $name $spare
            dict set places $name [eco::center $spare]
            if {$distance > $eco(reach_um) * [$block getDefUnits]} { lappend far [list $name [$spare getName] [expr {$distance / 1000.0}]] }
            set waiting [lsearch -all -inline -not -exact $waiting $name]
        }
    }

    # Least added wire: a taken gate spare gives way to a free spare of its
    # type within refine_um whose place shortens the half perimeters of the
    # cell's nets (of up to refine_pins pins) by more than refine_gain_um,
    # in up to refine_passes passes. The greedy order above left cones
    # alternating between islands 100 to 250 um apart, a spare buffer on
    # each hop (lane 1's queue and s2_past_last islands, eco-11).
    proc eco::pin_xy {iterm places} {
        set inst [$iterm getInst]
        if {[dict exists $places [$inst getName]]} { return [dict get $places [$inst getName]] }
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} { return {} }
        return [center $inst]
    }
    proc eco::wire {cell xy places limit} {
        set total 0
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            set iterms [$net getITerms]
            if {[llength $iterms] > $limit} continue
            set xs [list [lindex $xy 0]]
            set ys [list [lindex $xy 1]]
            foreach other $iterms {
                if {[$other getInst] eq $cell || [$other getSigType] in {POWER GROUND}} continue
                set point [pin_xy $other $places]
                if {![llength $point]} continue
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} { lappend xs $x; lappend ys $y }
            }
            if {[llength $xs] < 2} continue
            set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        }
        return $total
    }
    set reach [expr {$eco(refine_um) * [$block getDefUnits]}]
    set gain  [expr {$eco(refine_gain_um) * [$block getDefUnits]}]
    set moves 0
    for {set pass 0} {$pass < $eco(refine_passes)} {incr pass} {
        set moved 0
        foreach name [lsort [dict keys $taken]] {
            if {[dict exists $new_registers $name]} continue
            set cell [dict get $new_cells $name]
            set spare [dict get $taken $name]
            set master [[$spare getMaster] getName]
            set here [eco::center $spare]
            set best [list $spare [eco::wire $cell $here $places $eco(refine_pins)]]
            foreach other [dict get $free $master] {
                set there [eco::center $other]
                if {[eco::distance $here $there] > $reach} continue
                set cost [eco::wire $cell $there $places $eco(refine_pins)]
                if {$cost < [lindex $best 1] - $gain} { set best [list $other $cost] }
            }
            set choice [lindex $best 0]
            if {$choice eq $spare} continue
            dict set free $master [concat [lsearch -all -inline -not -exact [dict get $free $master] $choice] [list $spare]]
            dict set taken $name $choice
            dict set places $name [eco::center $choice]
            incr moved
        }
        incr moves $moved
        if {!$moved} break
    }
    puts "eco: $moves spares given way for less wire"
    set far {}
    dict for {name spare} $taken {
        set xy [eco::weighted_mean [dict get $anchors_all $name] $places]
        if {![llength $xy]} continue
        set distance [eco::distance $xy [eco::center $spare]]
        if {$distance > $eco(reach_um) * [$block getDefUnits]} { lappend far [list $name [$spare getName] [expr {$distance / 1000.0}]] }
    }
    puts "eco: [dict size $taken] spares taken, [llength $far] beyond $eco(reach_um) um"

    # --------------------------------------------------------------------------
    # Constants
    # --------------------------------------------------------------------------

    # A tie cell of the patch gives way to the nearest tie net of the base
    # with room, of the same level: the islands' own ones for low.
    # The patch's own tie cells are no candidates: their nets go with them
    # (eco-09 to eco-12 tied a ring flop's reset to such a net, which the
    # deletion of the stand-in left undriven). A tie net of the base with
    # room comes first, however far; for a high level with none, a free
    # spare inverter on its island's tie-low; an island's tie-high cell
    # with its output open, which gets a net of its own, only where neither
    # is to be had, since sign-off counts a cell that had no connection in
    # the base as added (eco-14, eco-19).
    proc eco::nearest_tie {master xy limit {open_ok 1}} {
        set best ""
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne $master || [dict exists $::new_cells [$inst getName]]} continue
            set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
            set net [$output getNet]
            if {$net eq "NULL" && (!$open_ok || ![string match spare_* [$inst getName]])} continue
            if {$net ne "NULL" && [sinks $net] >= $limit} continue
            set open [expr {$net eq "NULL"}]
            set distance [distance $xy [center $inst]]
            if {$best eq "" || $open < [lindex $best 2] || ($open == [lindex $best 2] && $distance < [lindex $best 1])} { set best [list $output $distance $open] }
        }
        if {$best eq ""} { return "" }
        set output [lindex $best 0]
        if {[$output getNet] eq "NULL"} {
            set inst [$output getInst]
            set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_net"]
            set fixed [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $output connect $net
            $inst setDoNotTouch $fixed
            touch $net
        }
        return [$output getNet]
    }
    set ties {}
    dict for {name cell} $new_cells {
        set master [[$cell getMaster] getName]
        if {$master ni [list [lindex $kit(tie_high) 0] [lindex $kit(tie_low) 0]]} continue
        set output [lindex [lmap iterm [$cell getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        set xy [flow::centre [lmap iterm $loads { set cell_of [$iterm getInst]; list $iterm {*}[expr {[dict exists $taken [$cell_of getName]] ? [eco::center [dict get $taken [$cell_of getName]]] : [eco::center $cell_of]}] }]]
        set tie [eco::nearest_tie $master $xy [expr {$eco(max_fanout) - [llength $loads] + 1}] 0]
        if {$tie eq "" && $master eq [lindex $kit(tie_high) 0]} {
            # A free spare inverter, whose input stays on its island's
            # tie-low, gives the constant where no base tie-high net has
            # room: run42's 1,157 base tie-high nets each held eight pins.
            set inverter [eco::nearest_free sg13g2_inv_1 $xy]
            if {[llength $inverter]} {
                set inverter [lindex $inverter 0]
                dict set free sg13g2_inv_1 [lsearch -all -inline -not -exact [dict get $free sg13g2_inv_1] $inverter]
                set tie [odb::dbNet_create $block "[$inverter getName]_high"]
                eco::connect [$inverter findITerm Y] $tie
                dict set ::eco::high_nets [$tie getName] 1
            }
        }
        if {$tie eq ""} { set tie [eco::nearest_tie $master $xy [expr {$eco(max_fanout) - [llength $loads] + 1}]] }
        if {$tie eq ""} { error "eco: no tie net of $master with room for $name" }
        foreach iterm $loads { eco::connect $iterm $tie }
        lappend ties [list $name [$tie getName]]
    }

    # --------------------------------------------------------------------------
    # Nets with several candidates
    # --------------------------------------------------------------------------

    # A data pin takes, of the nets that carry its function, the one with
    # the least late arrival at its driver plus wire_ns_per_um for each um
    # from the driver to the pin's spare, among those with room under the
    # fanout limit if there are any. The arrival is the base's own, without
    # wires, which orders the copies of a signal along a buffer string: in
    # eco-09 the nearest copy of lane 1's spare_count came 3.6 ns after the
    # register, at the end of the base's repair buffers, and the cone on it
    # missed setup by 0.872 ns. A spare flop keeps its clock and reset,
    # which must be among the register's candidates.
    proc eco::arrival {net} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        }
        if {$driver eq ""} { return 0.0 }
        set pin [get_pins -quiet $driver]
        if {[llength $pin] != 1} { error "eco: no timing pin $driver for net [$net getName]" }
        set arrival [get_property $pin arrival_max]
        if {![string is double -strict $arrival]} { error "eco: no arrival at $driver" }
        return $arrival
    }
    set dbu_um [$block getDefUnits]
    foreach item $deferred {
        lassign $item kind iterm nets
        set cell [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $taken [$cell getName]] && [dict exists $new_registers [$cell getName]] && $pin in {CLK RESET_B}} {
            set own [[[dict get $taken [$cell getName]] findITerm $pin] getNet]
            if {$pin eq "RESET_B" && $own ni $nets} { error "eco: the reset of spare [[dict get $taken [$cell getName]] getName] is not that of [$cell getName]" }
            continue
        }
        if {$kind eq "clock"} { error "eco: [$cell getName] asks for a clock leaf, which a metal-only change can't give" }
        set xy [dict get $places [$cell getName]]
        set best ""
        # A port's own net stays on the base's port buffer: a candidate
        # that a port drives is taken only when it is the only one
        # (eco-12 put a spare gate on ring_in_data[1] itself, which
        # sign-off's port buffer check refused).
        set inner [lmap net $nets { if {[llength [$net getBTerms]]} continue; set net }]
        if {[llength $inner]} { set nets $inner }
        foreach net $nets {
            set from [eco::source_xy $net]
            if {![llength $from]} continue
            set full [expr {[eco::sinks $net] >= $eco(max_fanout)}]
            set cost [expr {[eco::arrival $net] + $eco(wire_ns_per_um) * [eco::distance $xy $from] / $dbu_um}]
            if {$best eq "" || $full < [lindex $best 2] || ($full == [lindex $best 2] && $cost < [lindex $best 1])} {
                set best [list $net $cost $full]
            }
        }
        if {$best eq ""} { error "eco: no net for [$cell getName]/$pin" }
        set net [lindex $best 0]
        set old [eco::connect $iterm $net]
        lappend gate_pins [list $kind $iterm $net]
        if {$kind eq "rewire"} {
            incr rewired
            if {$old ne "NULL"} { lappend old_nets $old }
        }
    }

    # The copies of a clock gate follow the pins that the patch connects on
    # the gate.
    foreach item $gate_pins {
        lassign $item kind iterm net
        foreach old [eco::connect_copies $iterm $net] {
            if {$kind ne "rewire"} continue
            incr rewired
            if {$old ne "NULL"} { lappend old_nets $old }
        }
    }

    # --------------------------------------------------------------------------
    # Hand-over to the spares
    # --------------------------------------------------------------------------

    # Each spare's pins leave the tie nets for the stand-in's nets. A flop's
    # output keeps its scan net, which takes the register's loads and name.
    # The stand-ins are deleted with their own nets.
    set renamed {}
    dict for {name spare} $taken {
        set cell [dict get $new_cells $name]
        set kept [$spare isDoNotTouch]
        $spare setDoNotTouch 0
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set target [$spare findITerm $pin]
            if {$target eq "NULL"} { error "eco: no pin $pin on spare [$spare getName]" }
            if {[dict exists $new_registers $name] && $pin in {CLK RESET_B SCE SCD}} {
                if {$pin eq "RESET_B" && [set driver [eco::driver $net]] ne "NULL" && ([[$driver getMaster] getName] eq [lindex $kit(tie_high) 0] || [dict exists $::eco::high_nets [$net getName]])} {
                    eco::connect $target $net
                }
                $iterm disconnect
                continue
            }
            if {[dict exists $new_registers $name] && $pin eq "Q"} {
                set scan_net [$target getNet]
                foreach load [$net getITerms] {
                    if {$load ne $iterm} { eco::connect $load $scan_net }
                }
                $iterm disconnect
                set register [regsub {\$_.*$} $name {}]
                set old_name [$scan_net getName]
                $scan_net rename [string map {\\ {}} $register]
                eco::touch $scan_net
                lappend renamed [list [$spare getName] [$scan_net getName] $old_name]
                continue
            }
            $iterm disconnect
            eco::connect $target $net
        }
        $spare setDoNotTouch $kept
        odb::dbInst_destroy $cell
    }
    dict for {name cell} $new_cells {
        if {![dict exists $taken $name]} { odb::dbInst_destroy $cell }
    }
    foreach net [$block getNets] {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [dict exists $eco::touched [$net getName]]} {
            dict unset eco::touched [$net getName]
            odb::dbNet_destroy $net
        }
    }

    # --------------------------------------------------------------------------
    # Clock gate copies
    # --------------------------------------------------------------------------

    # A copy of a clock gate (NAME_rBC) whose input net the change touched
    # takes its original's net for that pin, also where the patch rewired a
    # buffer ahead of the original rather than the original's own pin.
    set copies_joined 0
    foreach inst [$block getInsts] {
        if {![regexp {^(.*)_r\d+$} [$inst getName] -> original_name] || [$inst findITerm GCLK] eq "NULL"} continue
        set original [$block findInst $original_name]
        if {$original eq "NULL" || [$original getMaster] ne [$inst getMaster]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
            set wanted [[$original findITerm [[$iterm getMTerm] getName]] getNet]
            set own [$iterm getNet]
            if {$wanted eq "NULL" || $own eq $wanted || $own eq "NULL" || ![dict exists $eco::touched [$own getName]]} continue
            eco::connect $iterm $wanted
            incr copies_joined
        }
    }
    puts "eco: $copies_joined pins of clock gate copies joined their originals' nets"

    # --------------------------------------------------------------------------
    # Drivers
    # --------------------------------------------------------------------------

    # Spares are weak, and the cones spread over several islands, so a
    # changed net whose new loads lie farther than drive_um from its driver
    # gets a spare buffer where the wire's delay, rated at drive_ns_per_um
    # for the driver and for each buffer type, is least; a net that is
    # quicker without one keeps its driver. The nearest buffer alone was
    # taken 310 um away from lane 0's loads, and lane 2's twice 150 to
    # 235 um east of its path (eco-14). A net that the change's loads take
    # over the fanout limit gets one whatever its length (eco-24 gave lane
    # 2's s2_record nine loads). Loads that the net had in the base stay on
    # the driver.

    set dbu_um [$block getDefUnits]
    set buffered {}
    set unbuffered {}
    set queue [lsort [dict keys $eco::touched]]
    while {[llength $queue]} {
        set name [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_*_low_* $name]} continue
        set driver [eco::driver $net]
        if {$driver eq "NULL"} continue
        set output [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        set spare_driven [string match spare_* [$driver getName]]
        set loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {!$spare_driven && ![string match spare_* [[$iterm getInst] getName]]} continue
            set iterm
        }]
        if {![llength $loads]} continue
        set points [concat [list [eco::center $driver]] [lmap iterm $loads { eco::center [$iterm getInst] }]]
        set over [expr {[eco::sinks $net] > $eco(max_fanout)}]
        if {!$over && [eco::box_span $points] <= $eco(drive_um) * $dbu_um} continue
        set drive [eco::drive_rate [[$driver getMaster] getName]]
        set pick [list {} [expr {$over ? 1e9 : $drive * [eco::box_span $points] / $dbu_um}]]
        set sinks [lrange $points 1 end]
        foreach master $eco(drive_masters) {
            if {![dict exists $free $master]} continue
            set rate [eco::drive_rate $master]
            foreach spare [dict get $free $master] {
                set xy [eco::center $spare]
                set delay [expr {($drive * [eco::distance [eco::center $driver] $xy] + $rate * [eco::box_span [concat [list $xy] $sinks]]) / $dbu_um + $eco(buffer_ns)}]
                if {$delay < [lindex $pick 1]} { set pick [list $spare $delay] }
            }
        }
        if {[lindex $pick 0] eq ""} { lappend unbuffered $name; continue }
        set buffer [lindex $pick 0]
        set master [[$buffer getMaster] getName]
        dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $buffer]
        set kept [$buffer isDoNotTouch]
        $buffer setDoNotTouch 0
        set branch [odb::dbNet_create $block "${name}_spare_drive"]
        if {$branch eq "NULL"} { error "eco: no net ${name}_spare_drive" }
        foreach load $loads { eco::connect $load $branch }
        eco::connect [$buffer findITerm A] $net
        eco::connect [$buffer findITerm X] $branch
        $buffer setDoNotTouch $kept
        lappend buffered [list [$buffer getName] $name [llength $loads] [format %.0f [expr {[eco::box_span $points] / double($dbu_um)}]]]
    }
    puts "eco: [llength $buffered] spare buffers drive long changed nets, [llength $unbuffered] long nets quicker without"

    # --------------------------------------------------------------------------
    # Timing
    # --------------------------------------------------------------------------

    # The places so far follow the weighted means of the cells' connections,
    # which leave a cone between registers 1 mm apart crossing twice: in
    # eco-14 lane 1's s2_past_last cone went from the stage-1 island to the
    # queue island and on to the register, 0.642 ns short. Each endpoint
    # short of time_target_ns at the slow corner (parasitics below) is
    # mended along its worst path: a spare of the change on it trades
    # places with a free spare of its type (a buf_4 or buf_8 for a buffer)
    # near its connections' mean, its inputs' drivers or its loads, a gate
    # taking its output's spare buffer along; a spare buffer may go, or a
    # long hop take a free one. A step stays only where it lowers the sum
    # of the endpoints' shortfalls. The target is above zero for what the
    # estimate misses of the routed wires. At most time_trials steps are
    # tried.
    set spare_role {}
    dict for {name spare} $taken { if {![dict exists $new_registers $name]} { dict set spare_role [$spare getName] [list gate $name] } }
    foreach item $buffered { dict set spare_role [lindex $item 0] [list buffer [lindex $item 0]] }
    set trades {}
    eco::timing_parasitics ""
    eco::timing_pass $eco(time_target_ns) $eco(time_trials)
    dict for {spare role} $spare_role {
        if {[lindex $role 0] eq "gate"} { dict set taken [lindex $role 1] [$block findInst $spare] }
    }
    set buffered [lmap {spare role} $spare_role {
        if {[lindex $role 0] ne "buffer"} continue
        set inst [$block findInst $spare]
        set in [[$inst findITerm A] getNet]
        set out [[$inst findITerm X] getNet]
        list $spare [$in getName] [eco::sinks $out] [format %.0f [expr {[eco::box_span [concat [list [eco::center [eco::driver $in]]] [lmap iterm [$out getITerms] { if {![$iterm isInputSignal]} continue; eco::center [$iterm getInst] }]]] / double($dbu_um)}]]
    }]

    foreach net [$block getNets] {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [dict exists $eco::touched [$net getName]]} {
            dict unset eco::touched [$net getName]
            odb::dbNet_destroy $net
        }
    }

    # Every tie net of an island whose spares the change takes is routed
    # again with the change, since its held wires would leave the used
    # pins beside them no way in (runs eco-01).
    set islands {}
    dict for {name spare} $taken {
        if {[regexp {^spare_(f\d+|lane\d+_[a-z0-9]+|[a-z]+)_} [$spare getName] -> island]} { dict set islands $island 1 }
    }
    foreach net [$block getNets] {
        if {[regexp {^spare_(f\d+|lane\d+_[a-z0-9]+|[a-z]+)_low_\d+$} [$net getName] -> island] && [dict exists $islands $island]} { eco::touch $net }
    }

    # --------------------------------------------------------------------------
    # Frozen layers
    # --------------------------------------------------------------------------

    # Every base cell keeps its master, place and orientation, and no cell
    # comes or goes. No clock net may change.
    if {[llength [$block getInsts]] != [dict size $base_places]} { error "eco: [llength [$block getInsts]] cells against [dict size $base_places] in the base" }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base_places $name]} { error "eco: $name is not in the base" }
        if {[list [$inst getMaster] [$inst getLocation] [$inst getOrient]] ne [dict get $base_places $name]} { error "eco: $name changed its master or place" }
    }
    foreach name [dict keys $eco::touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { error "eco: clock net $name changed" }
    }

    # --------------------------------------------------------------------------
    # Wires of the changed nets
    # --------------------------------------------------------------------------

    set destroyed 0
    set changed [open $design(build)/eco_edit.nets w]
    foreach name [lsort [dict keys $eco::touched]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr destroyed }
        puts $changed $name
    }
    close $changed
    set handle [open $design(build)/eco_edit.renamed w]
    foreach item $renamed { puts $handle "[lindex $item 2] [lindex $item 1]" }
    close $handle
    puts "eco: [dict size $eco::touched] nets changed, $destroyed wires taken off"

    # --------------------------------------------------------------------------
    # Records
    # --------------------------------------------------------------------------

    set unloaded {}
    foreach name [lsort -unique [lmap net $old_nets { $net getName }]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getBTerms] ne "" || [eco::sinks $net] > 0} continue
        set driver [eco::driver $net]
        if {$driver ne "NULL"} { lappend unloaded [$driver getName] }
    }
    set summary [open $design(build)/reports/eco.edit w]
    puts $summary [format "%-16s %d" registers_mapped [dict size $new_registers]]
    puts $summary [format "%-16s %d" gates_mapped     [expr {[dict size $taken] - [dict size $new_registers]}]]
    puts $summary [format "%-16s %d" spares_far       [llength $far]]
    puts $summary [format "%-16s %d" spares_covered   [llength $::eco::covered_spares]]
    puts $summary [format "%-16s %d" spare_buffers    [llength $buffered]]
    puts $summary [format "%-16s %d" spare_trades     [llength $trades]]
    puts $summary [format "%-16s %d" copy_pins        $copies_joined]
    puts $summary [format "%-16s %d" cells_added      0]
    puts $summary [format "%-16s %d" cells_moved      0]
    puts $summary [format "%-16s %d" cells_unloaded   [llength $unloaded]]
    puts $summary [format "%-16s %d" pins_rewired     $rewired]
    puts $summary [format "%-16s %d" nets_changed     [dict size $eco::touched]]
    close $summary
    set listing [open $design(build)/reports/eco.cells w]
    dict for {name spare} $taken {
        lassign [eco::center $spare] x y
        puts $listing [format "spare    %-48s %-32s %-18s %9.3f %9.3f%s" $name [$spare getName] [[$spare getMaster] getName] \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {[dict exists $loop_cells $name] ? "  loop" : ""}]]
    }
    foreach item $far     { puts $listing [format "far      %-48s %-32s %8.1f um" {*}$item] }
    foreach item $trades  { puts $listing [format "trade    %-48s %-32s %s ns less short" {*}$item] }
    foreach item $renamed { puts $listing [format "net      %-48s %s (was %s)" {*}$item] }
    foreach item $ties    { puts $listing [format "tie      %-48s %s" {*}$item] }
    foreach item $buffered { puts $listing [format "buffer   %-32s %-48s %3d loads, %5s um" {*}$item] }
    foreach name $unloaded { puts $listing "unloaded $name" }
    close $listing
    puts [exec cat $design(build)/reports/eco.edit]

    write_db  $design(build)/eco_edit.odb
    write_def $design(build)/eco_edit.def
}

# ------------------------------------------------------------------------------
# Fix on the routed change
# ------------------------------------------------------------------------------

# ECO_FIX_FROM names the folder of the routed and extracted change. Its
# extraction at the slow corner times every net, and the timing pass runs
# again with the target fix_target_ns on the spares that the change left
# free: a net that a step changes takes placement parasitics as in the
# edit. The nets that the steps changed lose their wires for a held route
# of their own, and are listed; with no endpoint short, no net is.
if {$step eq "fix"} {
    flow::read_kit {slow fast}
    read_db $::env(ECO_FIX_FROM)/final.odb
    set ::clock_tree_built 1
    flow::read_constraints
    set_propagated_clock [all_clocks]
    flow::set_parasitics
    flow::dont_use

    set block [ord::get_db_block]
    set dbu_um [$block getDefUnits]
    set eco::touched {}
    set places {}
    foreach inst [$block getInsts] { dict set places [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]] }
    set drivers {}
    foreach net [$block getNets] {
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { dict set drivers [$net getName] $iterm; break } }
    }

    set spare_ties {}
    set handle [open $::env(ECO_FIX_TIES)]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq ""} continue
        if {[llength $line] != 2} { error "eco: unparsed line in $::env(ECO_FIX_TIES): $line" }
        dict set spare_ties {*}$line
    }
    close $handle
    if {![dict size $spare_ties]} { error "eco: $::env(ECO_FIX_TIES) lists no tie" }

    # The change's spares: each spare gate with its output on a net, a
    # buffer if it is a buf_4 or buf_8.
    set free [eco::free_spares [$block getInsts]]
    set spare_role {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![string match spare_* $name] || $master ni $spares(gates) || $master eq $route(diode)} continue
        set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        if {[$output getNet] eq "NULL"} continue
        dict set spare_role $name [list [expr {$master in {sg13g2_buf_4 sg13g2_buf_8} ? "buffer" : "gate"}] $name]
    }
    puts "eco: [dict size $spare_role] spares of the change"

    # Input net of each spare buffer's output net, for a buffer that the
    # pass takes out
    set buffer_input {}
    foreach name [dict keys $spare_role] {
        if {[lindex [dict get $spare_role $name] 0] ne "buffer"} continue
        set inst [$block findInst $name]
        set in [[$inst findITerm A] getNet]
        set out [[$inst findITerm X] getNet]
        if {$in ne "NULL" && $out ne "NULL"} { dict set buffer_input [$out getName] [$in getName] }
    }

    set trades {}
    eco::timing_parasitics $::env(ECO_FIX_FROM)/final.slow.spef
    eco::timing_pass $eco(fix_target_ns) $eco(time_trials)
    report_checks -path_delay max -scenes func_slow -fields {fanout cap slew} -digits 3

    # A trade can leave a net of the routed change with no pin, its driver
    # now on a net of its own (_09159__spare_drive in eco-29), and a buffer
    # that goes leaves its output net empty, its loads on its input net
    # (_04443__spare_drive_5 in eco-31). Such a net is listed as renamed to
    # the net that took its pins.
    set emptied {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [dict exists $eco::touched $name]} {
            lappend emptied $name
        }
    }
    set renamed {}
    foreach name $emptied {
        dict unset eco::touched $name
        if {[dict exists $drivers $name]} {
            set now [[dict get $drivers $name] getNet]
            set target [expr {$now eq "NULL" ? "" : [$now getName]}]
            set from $name
            for {set hops 0} {$target eq "" && $hops < 8 && [dict exists $buffer_input $from]} {incr hops} {
                set target [dict get $buffer_input $from]
                if {$target in $emptied} { set from $target; set target "" }
            }
            if {$target eq "" || ![dict exists $eco::touched $target]} { error "eco: the fix emptied net $name, and its pins are on no changed net" }
            lappend renamed [list $name $target]
        }
        odb::dbNet_destroy [$block findNet $name]
    }
    set handle [open $design(build)/eco_fix.renamed w]
    foreach item $renamed { puts $handle [join $item " "] }
    close $handle

    # No cell comes, goes or moves, and no clock net changes.
    if {[llength [$block getInsts]] != [dict size $places]} { error "eco: the fix changed the cell count" }
    foreach inst [$block getInsts] {
        if {[list [$inst getMaster] [$inst getLocation] [$inst getOrient]] ne [dict get $places [$inst getName]]} { error "eco: the fix changed [$inst getName]" }
    }
    foreach name [dict keys $eco::touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { error "eco: the fix changed clock net $name" }
    }

    set handle [open $design(build)/eco_fix.nets w]
    foreach name [lsort [dict keys $eco::touched]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts $handle $name
    }
    close $handle
    set summary [open $design(build)/reports/eco.fix w]
    puts $summary [format "%-16s %.3f" target_ns      $eco(fix_target_ns)]
    puts $summary [format "%-16s %d" steps_kept       [llength $trades]]
    puts $summary [format "%-16s %d" nets_changed     [dict size $eco::touched]]
    foreach item $trades { puts $summary [format "step     %-32s %-32s %s ns less short" {*}$item] }
    close $summary
    puts [exec cat $design(build)/reports/eco.fix]
    write_def $design(build)/eco_fix.def
}

# ------------------------------------------------------------------------------
# Checks and parasitics of the routed change
# ------------------------------------------------------------------------------

# The held route's DEF is read back, checked, extracted and saved as the
# final database.
if {$step eq "final"} {
    flow::read_kit {slow typ fast}
    read_def $design(build)/final.def
    set ::clock_tree_built 1
    flow::read_constraints
    set_propagated_clock [all_clocks]
    flow::set_parasitics
    flow::set_routing
    set block [ord::get_db_block]

    drt::check_drc -output_file $design(build)/reports/final.drc
    set antennas [check_antennas -report_file $design(build)/reports/final.antenna]
    write_db $design(build)/final.odb
    flow::write_settings $design(build)/final.settings

    extract_parasitics -ext_model_file $kit(rc_rules)
    write_spef $design(build)/final.spef

    set violations 0
    set handle [open $design(build)/reports/final.drc]
    foreach line [split [read $handle] \n] { if {[string match "*violation type*" $line]} { incr violations } }
    close $handle
    set checks [open $design(build)/reports/final.checks w]
    puts $checks [format "%-16s %d" drc_violations $violations]
    puts $checks [format "%-16s %d" antenna_nets   $antennas]
    puts $checks [format "%-16s %d" cells_added    0]
    close $checks
    puts [exec cat $design(build)/reports/final.checks]
}
