# ==============================================================================
# atl_shift.sdc
# Scan shift mode constraints of atl
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Every flop shifts, and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on for the whole shift.
set_case_analysis 1 [get_ports test_mode]

source constraints/atl_common.sdc

# ------------------------------------------------------------------------------
# clk: chains 0 to 15 and all functional ports
# ------------------------------------------------------------------------------

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set core_inputs  [get_ports [concat {tri_valid tri_data[*] span_ready line_start frame_start} $core_scan_in]]
set core_test    [get_ports {scan_en test_mode}]
set core_outputs [get_ports [concat {tri_ready span_valid span_data[*]} $core_scan_out]]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $core_inputs
set_load 0.010 $core_outputs
set_input_delay  {*}$core_edge -max 10.0 $core_inputs
set_input_delay  {*}$core_edge -min  0.0 $core_inputs
set_input_delay  {*}$core_edge -max 10.0 $core_test
set_input_delay  {*}$core_edge -min  0.0 $core_test
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min  0.0 $core_outputs

# ------------------------------------------------------------------------------
# ring_clk: chain 16 and the register ring
# ------------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*] scan_in[16]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[16]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $ring_inputs
set_load 0.010 $ring_outputs
set_input_delay  {*}$ring_edge -max 10.0 $ring_inputs
set_input_delay  {*}$ring_edge -min  0.0 $ring_inputs
set_output_delay {*}$ring_edge -max 10.0 $ring_outputs
set_output_delay {*}$ring_edge -min  0.0 $ring_outputs
