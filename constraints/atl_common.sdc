# ==============================================================================
# atl_common.sdc
# Constraints that both modes of atl share
# ==============================================================================

# ------------------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Clock, reset and test drivers
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n ring_rst_n scan_en test_mode}]

# ------------------------------------------------------------------------------
# Clock reference for port budgets
# ------------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers, so insertion
# delay is not charged to them. Before the tree this is the plain clock.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# ------------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------------------

# The clocks are asynchronous. Configuration reaches the core as a synchronized
# toggle with captured data, and status returns by a request and acknowledge
# handshake, so only the wire and logic delay of each crossing is bounded, to
# one core period, and its hold check is dropped.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# rst_n and ring_rst_n are asserted asynchronously and released through the
# reset synchronizers of their domains. Each gets a zero delay on its own
# clock, so that the paths through the clear arcs of registers are timed as
# ordinary paths. Their way to the reset pins is bounded to one core period in
# place of a recovery check, and no hold or removal check applies.
set_input_delay 0.0 {*}$core_edge [get_ports rst_n]
set_input_delay 0.0 {*}$ring_edge [get_ports ring_rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
