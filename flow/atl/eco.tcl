# ==============================================================================
# eco.tcl
# Functional change on the routed base layout
# ==============================================================================

# The change is applied once the base revision is routed: the new enable bit
# in the ring, its core copy, and the collapse term in each lane's retire
# flag, with the clock tree frozen and at most 300 cells added or moved.
error "eco.tcl: the base revision is not routed yet"
