# ==============================================================================
# place.tcl
# Placement stage: global placement, scan chains, repair
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl

flow::begin place
flow::read_kit slow
flow::load floorplan
flow::read_constraints
flow::set_parasitics
flow::set_routing
flow::dont_use

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place(density) -random_seed $place(seed)

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

scan::stitch $kit(scan_twin) $scan(core_clock) $scan(core_chains) $scan(other_clocks) $scan(port_buffer) \
    $design(build)/reports/place.chains

# Every switching port gets its own buffer.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The test ports, held by case analysis in both modes, need the hook's option
# to get their trees: scan_en reaches every flop.
estimate_parasitics -placement
repair_design {*}[flow::hook repair_design_options]
detailed_placement
improve_placement

estimate_parasitics -placement
repair_timing -setup
repair_design
detailed_placement
check_placement

flow::save   place
flow::report place
