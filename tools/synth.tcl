# ==============================================================================
# synth.tcl
# Synthesis of atl with gatesyn
# ==============================================================================

# Words: the result folder, then the RTL files in design.json's order.
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]

source flow/atl/setup.tcl
set_thread_count $design(threads)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The standard cells come first, since the first library sets the units.
foreach lib $kit(lib,slow) { read_liberty $lib }
read_lef $kit(tech_lef)
foreach lef $kit(lefs) { read_lef $lef }

# Flops stay plain here, because they are swapped for their scan twins after
# the floorplan. Delay cells are kept for hold repair.
set_dont_use [concat $kit(dont_use) {sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set includes {}
if {[info exists ::env(RTL_INCLUDES)]} {
    foreach folder $::env(RTL_INCLUDES) { lappend includes -include $folder }
}
read_rtl -top $design(top) {*}$includes {*}$sources

# Registers pair by name with the RTL and hold its polarity, so that the
# sign-off equivalence and RTL checks can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $design(sdc,func)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -stages $out_dir/synth_stages

file mkdir $out_dir/reports
write_netlist $out_dir/synth.v
report_results                > $out_dir/reports/synth_results.txt
report_cell_usage -flat       > $out_dir/reports/synth_cells.txt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.txt
report_checks -path_count 20  > $out_dir/reports/synth_paths.txt

# The choices guide the ECO revision's synthesis, so that unchanged logic
# keeps its structure there.
report_choices                > $out_dir/synth_choices.txt
