# ==============================================================================
# layout_hooks.tcl
# Options of laypnr beyond OpenROAD's, for the flow scripts
# ==============================================================================

namespace eval hooks {}

# Ports under case analysis (scan_en, test_mode) keep all their loads in
# repair_design unless -case_ports is given, so scan_en would get no tree.
proc hooks::repair_design_options {} {
    return {-case_ports}
}

# The tree builder spends skew on timing unless -max_skew bounds it.
proc hooks::clock_tree_options {max_skew} {
    return [list -max_skew $max_skew]
}

# Repair on extracted parasitics, with the changes routed in each round and
# a round kept only where it gained. The clock tree stays as built.
proc hooks::routed_repair {setup_margin hold_margin rules route_args} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -route_args $route_args -repair_args {-skip_last_gasp}
}

# Factors on late and early data delay on top of the derates, kept in the
# database until turned off; no coupling, gate-stack or port terms.
proc hooks::data_factors {late early} {
    set_signoff_aim -share $late -early $early -coupling 1 -stacks 0 -ports 0
}

proc hooks::data_factors_off {} {
    set_signoff_aim -off
}
