# ==============================================================================
# common.tcl
# Shared procedures of the layout stages
# ==============================================================================

namespace eval flow {}

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

# Reads the block's settings into the global arrays and starts the stage log.
proc flow::begin {stage} {
    global design
    set ::flow::block $::env(BLOCK)
    set ::flow::stage $stage
    set ::flow::started [clock seconds]
    uplevel #0 [list source flow/$::flow::block/setup.tcl]
    if {[info exists ::env(LAYOUT_HOOKS)]} { uplevel #0 [list source $::env(LAYOUT_HOOKS)] }
    file mkdir $design(build)/reports
    set_thread_count $design(threads)
    puts "stage $stage of $::flow::block on $design(threads) threads"
}

# Options that the router takes beyond OpenROAD's stand with the tools, in the
# file that LAYOUT_HOOKS names. Without it a step runs on OpenROAD's alone.
proc flow::hook {name args} {
    if {[info commands ::hooks::$name] eq ""} { return {} }
    return [::hooks::$name {*}$args]
}

proc flow::read_kit {corners} {
    global kit
    set ::flow::corners $corners
    read_lef -tech $kit(tech_lef)
    foreach lef $kit(lefs) { read_lef -library $lef }
    foreach corner $corners {
        foreach lib $kit(lib,$corner) { read_liberty $lib }
    }
}

# Every mode's own SDC, as sign-off reads it, in one scene for each corner,
# with the parasitics that read_spef named after the corner, if given.
proc flow::read_constraints {{parasitics 0}} {
    global design kit
    foreach mode $design(modes) { read_sdc -mode $mode $design(sdc,$mode) }
    foreach mode $design(modes) {
        foreach corner $::flow::corners {
            set spef [expr {$parasitics ? [list -spef $corner] : {}}]
            define_scene ${mode}_$corner -mode $mode -liberty $kit(lib,$corner) {*}$spef
        }
    }
}

# The setup uncertainty that the layout's repairs hold the registers of the
# spare islands' taps to, on top of the constraints (setup.tcl,
# spares(tap_margin)); reports read the constraints alone.
proc flow::tap_margins {} {
    global spares
    if {![info exists spares(tap_margin)]} return
    foreach {pattern uncertainty} $spares(tap_margin) {
        set pins [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "name == CLK"]
        if {![llength $pins]} { error "tap_margins: no clock pin of $pattern" }
        set_clock_uncertainty -setup $uncertainty $pins
        puts "tap_margins: [llength $pins] clock pins of $pattern at $uncertainty ns"
    }
}

proc flow::set_parasitics {} {
    global kit
    foreach {layer resistance capacitance} $kit(layer_rc) {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    ::set_wire_rc -signal -resistance [lindex $kit(signal_rc) 0] -capacitance [lindex $kit(signal_rc) 1]
    ::set_wire_rc -clock  -resistance [lindex $kit(clock_rc) 0]  -capacitance [lindex $kit(clock_rc) 1]
}

# Needs the tracks of the floorplan.
proc flow::set_routing {} {
    global layers
    set_routing_layers -signal $layers(route)
    foreach {layer adjustment} $layers(adjust) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

proc flow::dont_use {} {
    global kit
    set_dont_use [concat $kit(dont_use) {sg13g2_antennanp sg13g2_fill* sg13g2_decap*}]
}

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------

proc flow::load {stage} {
    global design
    read_db $design(build)/$stage.odb
}

# An .odb for the next stage of the router, a DEF for pictures and sign-off,
# and the settings as the stage used them, for the floorplan check.
proc flow::save {stage} {
    global design
    write_db  $design(build)/$stage.odb
    write_def $design(build)/$stage.def
    write_settings $design(build)/$stage.settings
    puts "stage $stage saved after [expr {[clock seconds] - $::flow::started}] s"
}

# One line for each setting, as 'array.key<tab>value', with the die and core
# boxes in um.
proc flow::write_settings {path} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set out [open $path w]
    foreach array {design kit layers outline macros place scan spares} {
        upvar #0 $array values
        if {![array exists values]} continue
        foreach key [lsort [array names values]] {
            puts $out "$array.$key\t[join $values($key) { }]"
        }
    }
    foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
        set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
        puts $out "outline.${name}_box\t[join $corners { }]"
    }
    close $out
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc flow::report {stage} {
    global design
    set prefix $design(build)/reports/$stage
    set block [ord::get_db_block]

    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE"} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

    set summary [open $prefix.summary w]
    puts $summary [format "%-16s %s"     stage          $stage]
    puts $summary [format "%-16s %d"     cells          $cells]
    puts $summary [format "%-16s %.0f"   cell_area_um2  $cell_area]
    puts $summary [format "%-16s %.0f"   macro_area_um2 $macro_area]
    puts $summary [format "%-16s %.0f"   core_area_um2  $core_area]
    puts $summary [format "%-16s %.1f"   utilization    $utilization]
    puts $summary [format "%-16s %.3f"   wns_ns         [sta::worst_slack -max]]
    puts $summary [format "%-16s %.3f"   tns_ns         [sta::total_negative_slack -max]]
    puts $summary [format "%-16s %d"     runtime_s      [expr {[clock seconds] - $::flow::started}]]

    # The outline that the target utilization and aspect give for this area.
    global outline
    set derived [expr {($cell_area + $macro_area) / ($outline(utilization) / 100.0)}]
    set width   [expr {sqrt($derived * $outline(aspect))}]
    puts $summary [format "%-16s %.0f x %.0f" derived_core_um $width [expr {$width / $outline(aspect)}]]
    close $summary

    report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $prefix.setup
    report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $prefix.endpoints
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical
    report_design_area > $prefix.area
    puts [exec cat $prefix.summary]
}
