# ==============================================================================
# setup.tcl
# Design, kit and sizes of block atl
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set design(name)    atl
set design(top)     atl
set design(build)   build/atl
if {[info exists ::env(BUILD_DIR)]} { set design(build) $::env(BUILD_DIR) }
set design(threads) 8
if {[info exists ::env(THREADS)]} { set design(threads) $::env(THREADS) }

set design(sdc,func)  constraints/atl_func.sdc
set design(sdc,shift) constraints/atl_shift.sdc
set design(modes)     {func shift}

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

# The flow platform's views, which sign-off reads too, since its technology
# LEF differs from the kit's own in its via rules. The memory's Liberty comes
# from the kit, because the platform's copy limits A_DOUT to 6.4e-14 pF where
# the kit gives 0.064 pF, and repair would buffer every read bit.
set kit(platform)  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit(sram)      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set kit(memory)    RM_IHPSG13_1P_512x64_c2_bm_bist

set kit(tech_lef)  $kit(platform)/lef/sg13g2_tech.lef
set kit(lefs)      [list $kit(platform)/lef/sg13g2_stdcell.lef $kit(platform)/lef/$kit(memory).lef]

set kit(rc_rules)  $kit(platform)/rcx_patterns.rules

# The rules are nominal. Sign-off takes wire capacitance 12 % higher at the
# slow corner and 12 % lower at the fast one.
set kit(wire_cap,slow)  1.12
set kit(wire_cap,typ)   1.00
set kit(wire_cap,fast)  0.88
set kit(gds)       [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $kit(sram)/gds/$kit(memory).gds]

set kit(lib,slow)  [list $kit(platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit(sram)/lib/$kit(memory)_slow_1p08V_125C.lib]
set kit(lib,typ)   [list $kit(platform)/lib/sg13g2_stdcell_typ_1p20V_25C.lib   $kit(sram)/lib/$kit(memory)_typ_1p20V_25C.lib]
set kit(lib,fast)  [list $kit(platform)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit(sram)/lib/$kit(memory)_fast_1p32V_m55C.lib]

set kit(site)        CoreSite
set kit(tie_high)    {sg13g2_tiehi L_HI}
set kit(tie_low)     {sg13g2_tielo L_LO}
set kit(fill_cells)  {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set kit(clock_gate)  sg13g2_slgcp_1
set kit(delay_cells) sg13g2_dlygate*
set kit(plain_buffer) sg13g2_buf_2

# Probe, hold-state and two-drive reset flops are barred as the platform does.
# Latch clock gates are barred too, so the only gate is the wrapper's own.
set kit(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# Plain flops and their scan twins, for the swap after the floorplan.
set kit(scan_twin) {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Parasitics of the platform's correlation, in kohm and pF per um.
set kit(layer_rc) {
    Metal1 8.54576e-03 1e-10
    Metal2 2.53519e-03 1.69121e-04
    Metal3 1.54329e-03 1.82832e-04
    Metal4 6.31424e-04 1.66454e-04
    Metal5 6.84051e-04 8.57431e-05
}
set kit(signal_rc) {2.07259e-03 1.73072e-04}
set kit(clock_rc)  {2.48603e-03 1.44812e-04}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set layers(signal)    Metal1-Metal5
set layers(route)     Metal2-Metal5
set layers(pins_h)    Metal3
set layers(pins_v)    Metal4

# The platform's tracks miss the cells' grid, so every signal layer takes the
# cell pitch both ways.
set layers(track_x)   0.48
set layers(track_y)   0.42

# Metal2 keeps 75 % of its tracks for the channels' vertical traffic (60 %
# left one track over at lane 1's word 2 corner in run43, 65 % one at
# lane 0's word 0 corner in run46, 70 % one at lane 1's word 2 corner in
# runs 49 to 52, 75 % none in run53). The
# overflow left after the soft blockages at the channel mouths was
# horizontal, where the pins of word 0 turn the corner into lane 0's inner
# channel, so Metal3 keeps 65 % (0.50 left 28 tracks over in run06, 0.35
# left 11), and 70 % since the spare islands (0.35 left one to three tracks
# over at the corners where the north-facing pin rows of words 0 and 2 meet
# the inner channels in runs 35 and 36, 0.30 none in run37), and 75 %
# since the s2_gt taps' margin (0.30 left one track over beside lane 2's
# stepper channel in run45). No cell has a
# pin on Metal4 or Metal5, so those keep 95 % (9 tracks over at 0.15, 6 at
# 0.05, on run07's tree).
set layers(adjust) {
    Metal2 0.25
    Metal3 0.25
    Metal4 0.05
    Metal5 0.05
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Core at 60 % utilization and 3:2 for the placed area of the trial netlist
# (1.02 mm2 of cells and 2.10 mm2 of memories), in place of the plan's first
# 3,080 x 2,055 um. The place stage reports the outline that its own area
# gives (derived_core_um), and the outline is fixed at RTL freeze.
set outline(core_width)   2790.0
set outline(core_height)  1860.0
set outline(core_margin)    10.0
set outline(utilization)    60.0
set outline(aspect)          1.5

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros(halo)          5.0
set macros(pair_gap)     10.0
set macros(step_channel) 190.0
set macros(south_band)   360.0
set macros(top_margin)    10.0

# Side and inner channels of the lane columns share the free width in this
# ratio. Channel widths follow from the wires that cross them: nothing crosses
# the side channels, while grt-01 overflowed at the inner channels' mouths, so
# the columns stand 15 um from the core's edges and the inner channels take
# the rest (203 um each on this outline).
set macros(side_share)     15.0
set macros(inner_share)   203.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan(enable)        scan_en
set scan(core_clock)    clk
set scan(core_chains)   16
set scan(other_clocks)  ring_clk
set scan(port_buffer)   sg13g2_buf_2

# ------------------------------------------------------------------------------
# Resets and constants
# ------------------------------------------------------------------------------

# Each synchronized reset and each test port drives a tree of buffers over
# groups of at most eight nearby pins, with repeaters wherever a wire would
# be longer than max_length, and later repair leaves these nets alone. A
# buffer drives up to eight such wires, so the trees use buf_8 (a buf_4
# tree left 0.54 ns of slew on scan_en in run08).
# Synthesis drives every constant input from one tie cell, which repair
# buffered across the whole die (a reset-less flop's RESET_B at 2.518 ns of
# slew in signoff-01), so each group of eight constant inputs gets its own
# tie cell instead.
set resets(synchronizers) {u_core_reset.u_bypass u_ring_reset.u_bypass u_status_reset.u_bypass}
set resets(ports)         {scan_en test_mode}
set resets(buffer)        sg13g2_buf_8
set resets(fanout)        8
set resets(max_length)    300.0
set resets(max_slew)      0.5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Cells fill 36 % of the room that the memories leave. A target of 0.55,
# with routability-driven spreading, keeps them out of dense heaps in the
# channels (0.68 left 1,730 tracks over at global route).
set place(density)        0.55
set place(seed)           1

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Spare islands are fixed before global placement. Field islands stand on a
# grid over the three bands and the inner channels; site islands stand where
# the ECO's cones meet the base, at the places that the release 1.1 ECO's
# placement gave them (die coordinates in um, clock of their flops).
# Islands keep 40 um from word 0's pin edge, whose row above lane 0 uses
# every track, and out of the channel mouths' blockages.
set spares(gates)        {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1
                          sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_and2_1 sg13g2_or2_1
                          sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd3_1 sg13g2_antennanp}
set spares(flop)         sg13g2_sdfrbpq_1
set spares(tie_fanout)   8
set spares(width)        30.0

# A free site after each spare leaves its pins a way in past the held
# wires of a metal-only change: islands of abutted cells left 5 router
# violations at their pins after four rounds of the held route (eco-01).
set spares(gap_sites)    1
set spares(pitch_x)      232.5
set spares(word0_clear)  40.0
set spares(site_clear)   80.0

# One field island: two thirds general logic, one of each select and
# compare type, a driver and a delay gate, a diode, and a flop in every
# other island.
set spares(field) {
    sg13g2_nand2_1 2  sg13g2_nor2_1 1  sg13g2_inv_1 1  sg13g2_a21oi_1 1  sg13g2_o21ai_1 1
    sg13g2_mux2_1 1  sg13g2_xor2_1 1  sg13g2_xnor2_1 1  sg13g2_and2_1 1  sg13g2_or2_1 1
    sg13g2_buf_4 1  sg13g2_dlygate4sd3_1 1  sg13g2_antennanp 1
}

# Island rows of the field in each band and channel, in um from the die's
# origin.
set spares(band_rows)    {100.0 260.0 860.0 1450.0 1610.0}
set spares(top_row)      1790.0
set spares(channel_rows) {470.0 670.0 1060.0 1260.0}

# Site islands hold twice the trial count of each type at their site (the
# cull resynthesized from the spare types, with the drivers that its
# repair needed), a buf_8 at least and a tie-high cell. Each stands beside
# the base registers that its cones reach, where run35's placement put
# them: the stage-1 compares of lanes 0 and 2 in the inner channels and of
# lane 1 below its column; the span queues' control registers (q_valid,
# the markers, write_sel) in the stepper channel and the inner channels,
# not in the south band with their clock gates, since eco-06's cones in
# the south band crossed 550 um to them and back (runs/eco_02.rst); the
# retire terms beside s2_past_last, and a lane's credits in an island of
# their own where they lie over 300 um from it (lane 0's in the intake
# band, lane 1's s2_past_last in the stepper channel).
set spares(sites) {
    ring         300.0 1500.0 {ring_clk 4 clk 2}
        {nand2_1 12 nor2_1 16 inv_1 6 a21oi_1 8 o21ai_1 4 mux2_1 2 xnor2_1 4 and2_1 4 buf_4 4 buf_8 1}
    line        1034.0 1420.0 {clk 2}
        {nand2_1 10 nor2_1 8 inv_1 4 mux2_1 2 and2_1 4 buf_4 4 buf_8 2 dlygate4sd3_1 2}
    lane0_s1     830.0  520.0 {}
        {nor2_1 4 inv_1 2 a21oi_1 2 or2_1 2 buf_4 3 buf_8 1}
    lane1_s1    1315.0  320.0 {}
        {nor2_1 4 inv_1 2 a21oi_1 2 or2_1 2 buf_4 5 buf_8 4}
    lane2_s1    1940.0  500.0 {}
        {nor2_1 4 inv_1 2 a21oi_1 2 or2_1 2 buf_4 2 buf_8 1}
    lane0_tail   876.0 1100.0 {}
        {nand2_1 6 nor2_1 12 inv_1 2 a21oi_1 4 xor2_1 6 or2_1 2 buf_4 4 buf_8 1}
    lane0_credit 520.0 1440.0 {}
        {nand2_1 2 nor2_1 2 inv_1 2 xor2_1 6 or2_1 2 buf_4 2 buf_8 1}
    lane1_tail  1300.0 1420.0 {}
        {nand2_1 6 nor2_1 12 inv_1 2 a21oi_1 4 xor2_1 6 or2_1 2 buf_4 10 buf_8 1}
    lane1_past  1400.0  900.0 {}
        {nand2_1 4 nor2_1 6 inv_1 2 a21oi_1 2 or2_1 2 buf_4 2 buf_8 1}
    lane2_tail  1860.0 1150.0 {}
        {nand2_1 4 nor2_1 12 inv_1 2 a21oi_1 4 xor2_1 2 xnor2_1 8 buf_4 6 buf_8 1}
    lane0_queue  880.0  712.0 {}
        {nor2_1 2 inv_1 2 a21oi_1 4 and2_1 8 buf_4 10 buf_8 1}
    lane1_queue 1290.0  820.0 {}
        {nor2_1 6 inv_1 4 a21oi_1 6 o21ai_1 2 and2_1 6 or2_1 2 buf_4 19 buf_8 2}
    lane2_queue 1866.0  712.0 {}
        {nor2_1 2 inv_1 6 a21oi_1 6 o21ai_1 2 and2_1 8 or2_1 2 buf_4 17 buf_8 1}
}
set spares(site_width)   40.0

# Registers that the change feeds from far logic stand at fixed places
# before global placement, between the stage-1 compares that the change
# adds to their input and their own loads. In the base the s2_past_last
# flags take s1_past_last alone and go with their loads: lane 1's to the
# intake band, 1,250 um from its compares (run37), where the metal-only
# ECO missed setup by 0.24 ns after every spare trade (eco-15). Fixed
# beside its compares it met setup with 0.45 ns to spare (eco-19 on
# run42), but it drew lane 1's list logic 500 um south, and a kept net of
# the lane loop, to word 0's read enable, broke its slew limit. Beside the
# lane 1 span queue's island it stands 600 um from each.
# The change's retire term reads the stage-1 compares' results, which the
# base takes into the s2_gt registers with 0.9 to 2.9 ns of setup slack,
# so the base's repair left weak gates driving far at the compares' head
# and the results arrive 8.3 to 9.5 ns into the period (runs 37 to 44):
# the metal-only ECO's cone behind them missed setup by 0.32 ns on run44.
# The layout stages that repair timing hold these registers to a setup
# uncertainty of this many ns, 1.3 ns over the constraints' own, which
# sign-off does not read.
set spares(tap_margin) {u_lane_*.u_stepper.s2_gt* 1.55}

set spares(registers) {
    u_lane_1.u_stepper.s2_past_last 1240.0 800.0
}

# Site islands give most of a change's spares, so their cells stand two
# sites apart: at one, a tie net that stayed on an unused spare beside a
# used one kept a violation at the lane 2 compares' island through six
# rounds of the held route (eco-02).
set spares(site_gap_sites) 2

# Spare flops join their own domain's clock root and reset tree.
set spares(clock,clk)      {clk u_core_reset.u_bypass}
set spares(clock,ring_clk) {ring_clk u_ring_reset.u_bypass}
