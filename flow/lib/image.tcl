# ==============================================================================
# image.tcl
# Picture of a saved stage's DEF, drawn by OpenROAD
# ==============================================================================

# Environment: BLOCK, STAGE and IMAGE (the PNG to write).
set block $::env(BLOCK)
source flow/$block/setup.tcl

read_lef $kit(tech_lef)
foreach lef $kit(lefs) { read_lef $lef }
read_def $design(build)/$::env(STAGE).def

# The grid hides the cells, so this session drops its wires before drawing.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { foreach wire [$net getSWires] { odb::dbSWire_destroy $wire } }
}

save_image -width 1200 $::env(IMAGE)
exit
