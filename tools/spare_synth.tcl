# ==============================================================================
# spare_synth.tcl
# Synthesis of the ECO cone from spare cell types
# ==============================================================================

# Words: the cone module, the result netlist, then the spare cell types.
set module [lindex $argv 0]
set result [lindex $argv 1]
set types [lrange $argv 2 end]
if {![llength $types]} { error "spare_synth: no spare cell types given" }

source flow/atl/setup.tcl
set_thread_count $design(threads)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

read_liberty [lindex $kit(lib,slow) 0]
read_lef $kit(tech_lef)
read_lef [lindex $kit(lefs) 0]

# A spare type that the library itself bars is freed, and every other cell
# is barred.
set library_cells [lsort -unique [lmap cell [get_lib_cells *] { get_property $cell name }]]
foreach type $types {
    if {$type ni $library_cells} { error "spare_synth: no library cell $type" }
}
unset_dont_use -quiet $types
set_dont_use [lmap cell $library_cells { if {$cell in $types} continue; set cell }]

set_tie_cells -high $kit(tie_high) -low $kit(tie_low) -per_port
set_port_buffer -none

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

read_rtl -top eco_cone $module
synthesize -effort high -goal area
write_netlist -noattr $result
report_cell_usage -flat
