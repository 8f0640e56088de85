# ==============================================================================
# report.tcl
# Timing of the routed database at each corner's wire load
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/timing.tcl

flow::begin report
uplevel #0 [list source flow/$::flow::block/clock.tcl]
flow::read_kit {slow typ fast}
flow::load final

# ------------------------------------------------------------------------------
# Parasitics by corner
# ------------------------------------------------------------------------------

# The kit's extraction rules are nominal. Sign-off scales the wire
# capacitance for the slow and fast corners, and so does this view.
foreach corner $::flow::corners {
    set spef $design(build)/final.$corner.spef
    exec python3 scripts/scale_spef.py $design(build)/final.spef $spef $kit(wire_cap,$corner)
    read_spef -name $corner $spef
}
set ::clock_tree_built 1
flow::read_constraints 1
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

flow::report final
flow::report_scenes final
flow::report_taps final
flow::report_branches final [flow::clock_regions $clock(column_memories) $clock(band_gap)] \
    $clock(late_derate) $kit(memory)

set results [open $design(build)/reports/final.results w]
puts $results [format "%-16s %s" stage final]
puts $results [exec cat $design(build)/reports/final.checks]
puts $results [format "%-16s %.3f" setup_wns_ns [sta::worst_slack -max]]
puts $results [format "%-16s %.3f" hold_wns_ns  [sta::worst_slack -min]]
close $results
puts [exec cat $design(build)/reports/final.results]
