# ==============================================================================
# pdn.tcl
# Power grid of block atl
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins. TopMetal2 stays free for
# the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 60.0 -offset 20.0 -spacing 26.0

# The stacked vias from the rails to each 4 um TopMetal1 strap are kept two
# cuts wide. A full-width stack blocked 4 um of Metal2 to Metal4 at every
# rail, so each gcell under a strap kept 7 to 9 of its 21 vertical tracks,
# and those gcells carried the overflow left at the lane columns' corners
# (run07).
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# ------------------------------------------------------------------------------
# Memory grid
# ------------------------------------------------------------------------------

# The memories bring VDD!, VDDARRAY! and VSS! up on Metal4 columns, which the
# core grid never reaches. Metal5 straps across each memory take them up to
# the TopMetal1 straps. The lowest pair crosses the short VDD! columns at the
# memory's pin edge.
define_pdn_grid -name memory -macro -cells $kit(memory) -voltage_domains CORE \
    -halo [lrepeat 4 [expr {$macros(halo) - 1.0}]] -grid_over_boundary

add_pdn_stripe -grid memory -layer Metal5 -width 2.00 -pitch 24.0 -offset 6.0 -spacing 10.0

add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen
