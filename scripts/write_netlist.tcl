# ==============================================================================
# write_netlist.tcl
# Verilog netlist of a saved layout stage
# ==============================================================================

# Environment: BLOCK and STAGE.
source flow/lib/common.tcl
flow::begin netlist
flow::read_kit slow
read_db $design(build)/$::env(STAGE).odb
write_verilog $design(build)/$::env(STAGE).v
exit
