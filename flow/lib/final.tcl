# ==============================================================================
# final.tcl
# Final stage: repair on extracted wires, fill, checks
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/timing.tcl

flow::begin final
uplevel #0 [list source flow/$::flow::block/clock.tcl]
uplevel #0 [list source flow/$::flow::block/route.tcl]
flow::read_kit {slow typ fast}
flow::load balance
set ::clock_tree_built 1
flow::read_constraints
flow::tap_margins
set_propagated_clock [all_clocks]
flow::set_parasitics
flow::set_routing
set_routing_layers -clock $clock(layers)
flow::dont_use

# ------------------------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------------------------

# Each round repairs setup, hold and limits on extracted wires, routes the
# changes and keeps the round only if it gained. Data delays are taken late
# and early by the factors that stand for the wire capacitance that
# sign-off adds at the slow corner and takes off at the fast one.
flow::hook data_factors $route(late_factor) $route(early_factor)
flow::hook routed_repair $route(setup_margin) $clock(hold_margin) $kit(rc_rules) \
    [list -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) \
        -droute_time_limit $route(repair_time_limit_s)]

flow::hook data_factors_off

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fill cells carry only the rails, so they go in after routing. Decap cells
# break the kit's rule M1.b and stay out.
filler_placement $route(fill_cells)
global_connect
check_placement

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

drt::check_drc -output_file $design(build)/reports/final.drc
set antennas [check_antennas -report_file $design(build)/reports/final.antenna]

flow::save final
write_verilog $design(build)/final.v

# ------------------------------------------------------------------------------
# Nominal parasitics
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $kit(rc_rules)
write_spef $design(build)/final.spef

set violations 0
set handle [open $design(build)/reports/final.drc]
foreach line [split [read $handle] \n] { if {[string match "*violation type*" $line]} { incr violations } }
close $handle
set checks [open $design(build)/reports/final.checks w]
puts $checks [format "%-16s %d" drc_violations $violations]
puts $checks [format "%-16s %d" antenna_nets   $antennas]
close $checks
