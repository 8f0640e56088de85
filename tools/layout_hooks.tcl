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
