# ==============================================================================
# atl_func.sdc
# Functional mode constraints of atl
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period  8.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

source constraints/atl_common.sdc

# ------------------------------------------------------------------------------
# clk: triangle records (north edge)
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {tri_valid tri_data[*]}]
set_load 0.010 [get_ports tri_ready]
set_input_delay  {*}$core_edge -max 3.6 [get_ports {tri_valid tri_data[*]}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {tri_valid tri_data[*]}]
set_output_delay {*}$core_edge -max 3.6 [get_ports tri_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports tri_ready]

# ------------------------------------------------------------------------------
# clk: spans (south edge)
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports span_ready]
set_load 0.010 [get_ports {span_valid span_data[*]}]
set_output_delay {*}$core_edge -max 4.4 [get_ports {span_valid span_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {span_valid span_data[*]}]
set_input_delay  {*}$core_edge -max 4.4 [get_ports span_ready]
set_input_delay  {*}$core_edge -min 0.0 [get_ports span_ready]

# ------------------------------------------------------------------------------
# clk: line and frame strobes (west edge)
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {line_start frame_start}]
set_input_delay {*}$core_edge -max 3.2 [get_ports {line_start frame_start}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {line_start frame_start}]

# ------------------------------------------------------------------------------
# clk: scan chains 0 to 15 (west edge)
# ------------------------------------------------------------------------------

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

# The chains carry no function here. Their ports keep the quarter of the
# period that shift mode gives them.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports $core_scan_in]
set_load 0.010 [get_ports $core_scan_out]
set_input_delay  {*}$core_edge -max 2.0 [get_ports $core_scan_in]
set_input_delay  {*}$core_edge -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 2.0 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0.0 [get_ports $core_scan_out]

# ------------------------------------------------------------------------------
# ring_clk: register ring (west edge)
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {ring_in_valid ring_in_data[*]}]
set_load 0.010 [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_edge -max 20.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_edge -min  0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_edge -max 20.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -min  0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# ------------------------------------------------------------------------------
# ring_clk: scan chain 16 (west edge)
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_in[16]]
set_load 0.010 [get_ports scan_out[16]]
set_input_delay  {*}$ring_edge -max 12.5 [get_ports scan_in[16]]
set_input_delay  {*}$ring_edge -min  0.0 [get_ports scan_in[16]]
set_output_delay {*}$ring_edge -max 12.5 [get_ports scan_out[16]]
set_output_delay {*}$ring_edge -min  0.0 [get_ports scan_out[16]]
