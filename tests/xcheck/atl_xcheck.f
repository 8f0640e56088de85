+define+FUNCTIONAL
tests/xcheck/atl_xcheck_tb.sv
rtl/atl_sync.sv
rtl/atl_clock_gate.sv
rtl/atl_sram_512x64.sv
rtl/atl_reset_sync.sv
rtl/atl_free_map.sv
rtl/atl_span_queue.sv
rtl/atl_stepper.sv
rtl/atl_list.sv
rtl/atl_lane.sv
rtl/atl_intake.sv
rtl/atl_line_ctrl.sv
rtl/atl_merge.sv
rtl/atl_ring.sv
rtl/atl.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
