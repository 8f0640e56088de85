# ==============================================================================
# eco_hooks.tcl
# Options of laypnr for the ECO layout stage
# ==============================================================================

source [file join [file dirname [info script]] layout_hooks.tcl]

# Repair of the patch on extracted routes, with the base cells locked. Cells
# of the patch may move along their late paths.
proc hooks::eco_routed_repair {setup_margin hold_margin rules route_args} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -route_args $route_args \
        -repair_args {-skip_last_gasp -skip_placing_again} \
        -hold_args {-skip_placing_again}
}

# Repair of the patch before detailed routing: no cell is placed again, and
# the clock tree stays as it is.
proc hooks::eco_repair_options {} {
    return {-skip_placing_again -skip_last_gasp}
}

# The base cells are out of reach of repair, so it goes on closing the ends
# of the patch where a base path stays late, and gives area for slack more
# readily, since only the few cells of the patch can grow.
proc hooks::eco_settings {} {
    set_opt_config -close_reachable 1 -area_per_period 20
}

# Antennas on the rerouted nets of a metal-only change are cured by metal
# bridges alone, since no cell may be added. Wires may leave the tracks to
# reach pins between held wires.
proc hooks::eco_route_options {} {
    return {-bridge_antennas -spread_off_track}
}

# Antennas that the held route leaves on its nets get metal jumpers alone,
# with held wires and dont_touch nets left as they are; the router then
# joins the jumpers in a second pass.
proc hooks::eco_antenna_repair {diode} {
    repair_antennas $diode -jumper_only -spare_given
}
