# ==============================================================================
# atl_shift.sdc
# Hand-off constraints of atl, shift mode
# ==============================================================================

# Port budgets count from each clock's mean arrival at the block's registers,
# which the chip's tree is balanced to. Input drivers are left out here and
# given in the Onitsha-ATL integration datasheet, section 4.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Every flop shifts, and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# Test mode is on for the whole shift.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ------------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------------------

# The clocks are asynchronous. Configuration reaches the core as a synchronized
# toggle with captured data, and status returns by a request and acknowledge
# handshake, so only the wire and logic delay of each crossing is bounded, to
# one core period, and its hold check is dropped.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# rst_n and ring_rst_n are asserted asynchronously and released through the
# reset synchronizers of their domains. Each gets a zero delay on its own
# clock, so that the paths through the clear arcs of registers are timed as
# ordinary paths. Their way to the reset pins is bounded to one core period in
# place of a recovery check, and no hold or removal check applies.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ------------------------------------------------------------------------------
# clk: chains 0 to 15 and all functional ports
# ------------------------------------------------------------------------------

set_load 0.010 [get_ports {tri_ready span_valid span_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay -clock clk -max 10.0 [get_ports {tri_valid tri_data[*] span_ready line_start frame_start scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay -clock clk -min 0.0 [get_ports {tri_valid tri_data[*] span_ready line_start frame_start scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay -clock clk -max 10.0 [get_ports {scan_en test_mode}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_en test_mode}]
set_output_delay -clock clk -max 10.0 [get_ports {tri_ready span_valid span_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay -clock clk -min 0.0 [get_ports {tri_ready span_valid span_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

# ------------------------------------------------------------------------------
# ring_clk: chain 16 and the register ring
# ------------------------------------------------------------------------------

set_load 0.010 [get_ports {ring_out_valid ring_out_data[*] scan_out[16]}]
set_input_delay -clock ring_clk -max 10.0 [get_ports {ring_in_valid ring_in_data[*] scan_in[16]}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_in_valid ring_in_data[*] scan_in[16]}]
set_output_delay -clock ring_clk -max 10.0 [get_ports {ring_out_valid ring_out_data[*] scan_out[16]}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {ring_out_valid ring_out_data[*] scan_out[16]}]
