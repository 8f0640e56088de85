# ==============================================================================
# floorplan.tcl
# Floorplan stage: outline, memories, pins, scan flops, grid
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl

flow::begin floorplan
flow::read_kit slow

read_verilog $design(build)/synth.v
link_design $design(top)
flow::set_parasitics
flow::dont_use

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Synthesis hands its buffer trees over to layout, which builds them anew.
remove_buffers

scan::swap_flops $kit(scan_twin) $scan(enable)

# The constraints come after the swap, which would drop exceptions on the
# pins of the old flops.
flow::read_constraints

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

source flow/$::flow::block/floorplan.tcl
if {[file exists flow/$::flow::block/spares.tcl]} { source flow/$::flow::block/spares.tcl }
flow::set_routing
source flow/$::flow::block/pdn.tcl

flow::save   floorplan
flow::report floorplan
