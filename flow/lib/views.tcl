# ==============================================================================
# views.tcl
# Hand-off views of a routed revision
# ==============================================================================

# Environment: BLOCK, BUILD_DIR, VIEW (abstract, model or ports), CORNER,
# VIEW_SDC and the output paths VIEW_LEF, VIEW_NETLIST, VIEW_PG_NETLIST,
# VIEW_LIBERTY and VIEW_PORTS.

source flow/lib/common.tcl

set view $::env(VIEW)
flow::begin views_$view

# ------------------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------------------

if {$view eq "abstract"} {
    flow::read_kit slow
    flow::load final

    write_abstract_lef $::env(VIEW_LEF)

    # Fill and antenna diodes carry no logic and stay out of the logical
    # netlist, and the netlist for layout checks keeps them with the supplies.
    set physical [get_lib_cells [concat $kit(fill_cells) sg13g2_decap_* sg13g2_antennanp]]
    write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
    write_verilog -include_pwr_gnd $::env(VIEW_PG_NETLIST)
    exit
}

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------

# A session holds one corner only, because with several loaded a model
# takes the slow corner's clock-to-output at the fast one too.
set corner $::env(CORNER)
flow::read_kit $corner
flow::load final
read_spef $design(build)/final.$corner.spef
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

if {$view eq "model"} {
    write_timing_model -library_name $design(name)_$corner -cell_name $design(top) $::env(VIEW_LIBERTY)
    exit
}

# ------------------------------------------------------------------------------
# Port timing
# ------------------------------------------------------------------------------

# Each port is timed against one clock at a time, with a zero delay outside,
# so that the figures stand as a model's arcs do: setup and hold of an input
# as check less clock latency, an output as its arrival after the edge. Clock
# uncertainty does not enter them.
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

proc net_load {port} {
    sta::with_output_to_variable report [list report_net -digits 6 $port]
    if {![regexp {Total capacitance:\s+([-\d.eE]+)} $report -> load]} { error "no load for $port" }
    return $load
}

set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni $sources} { lappend inputs [get_name $port] }
}
set outputs [lmap port [all_outputs] { get_name $port }]

set rows {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set_input_delay  0.0 -clock $clock [get_ports $inputs]
    set_output_delay 0.0 -clock $clock [get_ports $outputs]

    foreach port $inputs {
        foreach {check side} {setup max hold min} {
            set times {}
            set bound 0
            foreach edge {rise fall} {
                set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
                if {![llength $ends]} { lappend times -; continue }
                set end [lindex $ends 0]
                if {[$end is_path_delay]} { set bound 1; lappend times -; continue }
                set delay [expr {[$end data_arrival_time] - [$end target_clk_delay]}]
                lappend times [ns [expr {$side eq "max" ? $delay + [$end margin] : [$end margin] - $delay}]]
            }
            if {$bound} {
                lappend rows [list $port bound $clock - - -]
            } elseif {$times ne {- -}} {
                lappend rows [list $port $check $clock {*}$times -]
            }
        }
    }

    foreach port $outputs {
        foreach {check side} {late max early min} {
            set times {}
            foreach edge {rise fall} {
                set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side]
                set end [lindex $ends 0]
                if {![llength $ends] || ![$end is_output_delay]} { lappend times -; continue }
                lappend times [ns [$end data_arrival_time]]
            }
            if {$times ne {- -}} { lappend rows [list $port $check $clock {*}$times [net_load $port]] }
        }
    }
}

set out [open $::env(VIEW_PORTS) w]
puts $out "# corner $corner, sdc [file tail $::env(VIEW_SDC)], database $design(build)/final.odb"
puts $out [format "%-20s %-6s %-9s %9s %9s %9s" port check clock rise_ns fall_ns load_pf]
foreach row $rows { puts $out [format "%-20s %-6s %-9s %9s %9s %9s" {*}$row] }
close $out
puts "views: [llength $rows] port rows at $corner"
