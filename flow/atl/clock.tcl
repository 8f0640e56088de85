# ==============================================================================
# clock.tcl
# Clock tree settings of block atl
# ==============================================================================

# The clock pin and the chip's root buffer sit at the southwest corner, and
# the sinks lie north and east of it, up to 4.8 mm away. The tree must stay
# within 3.0 ns of insertion and 0.6 ns of skew, memories included.
set clock(max_latency)   3.0
set clock(max_skew)      0.6

# The kit's fanout limit of 8 binds the tree too, so leaves take 8 sinks at
# most.
set clock(max_fanout)    8
set clock(root_buffer)   sg13g2_buf_16
set clock(buffers)       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock(cluster_size)  8
set clock(cluster_width) 60

# A memory may be clocked up to 0.4 ns ahead of the flops that register its
# read data. That much comes off the read path and is added to input hold.
set clock(memory_ahead)  0.4

# A loop memory is clocked ahead of its lane's earliest loop register by a
# lead within these windows, slow then fast (ns). Its address hold time is
# about 1.0 ns at the slow corner and 0.34 ns at the fast one, which a
# register's clock-to-output and the select just cover, so the lead is the
# hold margin, less what the derates take at sign-off. The slow window's top
# keeps the memory within 0.4 ns of its own output flops.
set clock(loop_lead)    {0.12 0.30 0.07 0.15}
set clock(loop_buffer)  sg13g2_buf_16
set clock(loop_tries)   64

# Where the nearest ungated nets lead by more than the window, delay cells
# ahead of the memory's buffer bring the slow lead down towards loop_aim, as
# long as hold from the loop registers keeps loop_hold_slack (ns), which
# leaves room for the routed wires. The cells are listed with the delay that
# each adds at the slow corner.
set clock(loop_aim)        0.14
set clock(loop_hold_slack) 0.04
set clock(loop_delays)     {sg13g2_dlygate4sd3_1 0.70 sg13g2_dlygate4sd1_1 0.20 sg13g2_buf_1 0.09 sg13g2_buf_4 0.06}

# Clock wires go on Metal3 to Metal5, away from the crowded Metal2.
set clock(layers)        Metal3-Metal5

# Hold into the memories binds at the slow corner, so repair leaves a margin.
set clock(hold_margin)   0.1
set clock(setup_margin)  0.0

# Word 0 of each lane takes its read address from the lane loop. The loop
# registers are word 0's read registers, the candidate, the held head and
# the walk's control. The bucket head's index is written only at a line
# start, so its branch lies ahead of the select like the write addresses. No hold delay may go on a path from
# them to the address pins, and the memory is clocked one buffer ahead of
# its flops so that those paths meet hold without it.
set clock(loop_lanes)     {u_lane_0 u_lane_1 u_lane_2}
set clock(loop_memory)    u_word_0.u_macro
set clock(loop_pins)      A_ADDR*
set clock(loop_registers) {u_word_0.dout u_list.cand_ u_list.held_ u_list.bucket_pending u_list.act_ u_list.walking u_list.loop_phase u_list.start u_list.single u_list.credits}

# Registers outside the loop that feed the address selects get their hold
# delay on their own branch, at most this many cells each endpoint.
set clock(loop_hold_cell)  sg13g2_dlygate4sd1_1
set clock(loop_hold_limit) 4

# ------------------------------------------------------------------------------
# Clock regions
# ------------------------------------------------------------------------------

# Columns and bands of the floorplan, from the lane memories' rows. Bands are
# the strips where rows stand more than band_gap um apart.
set clock(column_memories) u_lane_*
set clock(band_gap)        100

# Nominal latencies in the branch report are the late ones less the
# constraints' late derate.
set clock(late_derate)     1.05

# ------------------------------------------------------------------------------
# Designed distribution
# ------------------------------------------------------------------------------

# The trunk runs from the pin to the centre with a buffer about every
# trunk_step um, on wires of twice the width and spacing.
set clock(trunk_buffer)     sg13g2_buf_16
set clock(trunk_step)       1100
set clock(trunk_width)      *2
set clock(trunk_spacing)    *2
set clock(tap_buffer)       sg13g2_buf_16
set clock(gate_tree_buffer) sg13g2_buf_8

# A clock gate is copied for each region that holds at least this many of
# its registers.
set clock(gate_split)       8

# Clocks other than clk get the taps of one region at their pin.
set clock(other_ports)      {ring_clk}

# Subtrees are balanced to the latest within the tolerance (ns) by the cells
# below, each listed with the delay that it is first taken to add at the
# slow corner.
set clock(balance_tolerance) 0.02
set clock(balance_rounds)    10
set clock(balance_cells)     {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_1 0.10 sg13g2_buf_2 0.08 sg13g2_buf_4 0.07 sg13g2_buf_8 0.06}

# On the routed wires the least step ahead of a subtree root, one
# sg13g2_buf_8, adds about 0.10 ns at the slow corner, five times the
# tolerance, so subtrees that lie less than that below the latest stay as
# they are. The balance after detailed routing aims at the latest subtree
# itself. Aiming one step above it (a lift of 0.10 ns) lifted the latest
# registers by 0.06 ns in run47 while lane 0's loop memory stayed where
# its loop hold holds it, 0.648 ns of skew with derates against 0.533 ns
# before that balance. The cells are listed with what each added there.
set clock(routed_lift)      0.0
set clock(routed_cells)     {sg13g2_dlygate4sd1_1 0.31 sg13g2_buf_1 0.20 sg13g2_buf_4 0.15 sg13g2_buf_8 0.10}

# The loop memories' leads are trimmed again after that balance. The fast
# lead and the loop's hold leave about 0.05 ns there, so the trim needs a
# step as small as one sg13g2_buf_8 ahead of the memory's own buffer.
set clock(routed_loop_delays) {sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_1 0.19 sg13g2_buf_4 0.13 sg13g2_buf_8 0.10}

# On the extracted wires the trim aims at the slow window's lower end
# itself, which leaves no routed drift to allow for. Aiming at loop_aim
# there left lane 2's memory 0.237 ns ahead in a trial of run48 (run48c),
# 0.097 ns over that aim and so under its least cell, and made it the
# early end of the skew (0.609 ns).
set clock(routed_loop_aim)  0.12

# Loop registers whose hold into their memory stays under loop_hold_slack
# after the trim take a clock buffer of their own on their leaf, which
# starts them about 0.1 ns later at the slow corner (0.05 ns fast).
set clock(loop_lift_cell)   sg13g2_buf_8
set clock(loop_lift_rounds) 3

# Loop registers whose hold into their memory is under loop_hold_slack plus
# loop_trim_room are lifted once before the trim as well, so that the
# trim's least step (about 0.06 ns at the fast corner) still fits. In run50
# four bits of lane 1's u_list.held_word left 0.054 ns of hold, the trim
# could not take a step, and lane 1's memory stayed 0.266 ns ahead as the
# early end of 0.605 ns of skew. A second lift in the same step made
# held_word[20] the late end in run51 (2.813 ns, 0.669 ns of skew).
set clock(loop_trim_room)   0.07
set clock(loop_trim_lifts)  1
