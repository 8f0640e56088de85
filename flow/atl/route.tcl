# ==============================================================================
# route.tcl
# Routing settings of block atl
# ==============================================================================

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set route(congestion_iterations) 50

# Setup reads about 0.6 ns worse on global routes than after the tree and
# better again once extracted, so repair here aims only at zero.
set route(setup_margin)   0.0

# The final repair takes late data 8 % slower and early data 3 % faster
# than the nominal extraction gives, for the wire capacitance that sign-off
# adds at the slow corner (12 %, on the wire part of each delay) and takes
# off at the fast one. A merge path read +0.31 ns nominal and -0.27 ns at
# sign-off, 8.3 % more data delay (run route-02c).
set route(late_factor)    1.08
set route(early_factor)   0.97

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

set route(diode)          sg13g2_antennanp
set route(antenna_margin) 10

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set route(bottom_layer)   Metal1
set route(top_layer)      Metal5
set route(time_limit_s)   3600

# Repair on extracted parasitics routes its changes within this time.
set route(repair_time_limit_s) 1800

# Decap cells break the kit's rule M1.b, so the rows are filled with plain
# fill cells alone.
set route(fill_cells)     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
