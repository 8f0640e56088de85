# ==============================================================================
# mutants.toml
# Mutants in the logic that the ECO revision adds
# ==============================================================================

# Each mutant replaces one piece of text in a file of the patched RTL, where
# it must occur exactly once (or at the given occurrence). A mutant with
# "survives" is expected to pass every run, for the reason given.

# ------------------------------------------------------------------------------
# Cull term
# ------------------------------------------------------------------------------

[[mutant]]
name = "cull_without_enable"
area = "cull term"
file = "atl_stepper.sv"
from = "assign cull_next = cull_en && !(|gt_next);"
to   = "assign cull_next = !(|gt_next);"

[[mutant]]
name = "cull_three_sub_rows"
area = "cull term"
file = "atl_stepper.sv"
from = "assign cull_next = cull_en && !(|gt_next);"
to   = "assign cull_next = cull_en && !(|gt_next[2:0]);"

[[mutant]]
name = "cull_any_sub_row"
area = "cull term"
file = "atl_stepper.sv"
from = "assign cull_next = cull_en && !(|gt_next);"
to   = "assign cull_next = cull_en && !(&gt_next);"

[[mutant]]
name = "cull_on_covered_rows"
area = "cull term"
file = "atl_stepper.sv"
from = "assign cull_next = cull_en && !(|gt_next);"
to   = "assign cull_next = cull_en && !(|(gt_next & s1_rows));"

[[mutant]]
name = "cull_not_unlinked"
area = "cull term"
file = "atl_stepper.sv"
from = "s2_past_last <= s1_past_last || cull_next;"
to   = "s2_past_last <= s1_past_last;"

[[mutant]]
name = "culled_span_not_pushed"
area = "cull term"
file = "atl_stepper.sv"
from = "assign span_push   = s2_record;"
to   = "assign span_push   = s2_record && !culled;"

[[mutant]]
name = "span_dropped_without_enable"
area = "cull term"
file = "atl_stepper.sv"
from = "assign culled   = cull_en && !(|s2_gt);"
to   = "assign culled   = !(|s2_gt);"

[[mutant]]
name = "span_dropped_on_covered_rows"
area = "cull term"
file = "atl_stepper.sv"
from = "assign culled   = cull_en && !(|s2_gt);"
to   = "assign culled   = cull_en && !(|(s2_gt & s2_rows));"

[[mutant]]
name = "skip_mark_one_bit"
area = "cull term"
file = "atl_stepper.sv"
from = "assign xl_first = {s2_xl[0][14:13] | {2{culled}}, s2_xl[0][12:0]};"
to   = "assign xl_first = {s2_xl[0][14] | culled, s2_xl[0][13:0]};"

# ------------------------------------------------------------------------------
# Skip entries in the merge
# ------------------------------------------------------------------------------

[[mutant]]
name = "skip_sent"
area = "merge"
file = "atl_merge.sv"
from = "assign send = take && !drop;"
to   = "assign send = take;"

[[mutant]]
name = "skip_seen_on_bit_40"
area = "merge"
file = "atl_merge.sv"
from = "assign head_skip[k] = &span[40:39];"
to   = "assign head_skip[k] = span[40];"

[[mutant]]
name = "skip_dropped_by_any_head"
area = "merge"
file = "atl_merge.sv"
from = "assign drop = |(wins & head_skip);"
to   = "assign drop = |(head_valid & head_skip);"

[[mutant]]
name = "span_valid_on_skip"
area = "merge"
file = "atl_merge.sv"
from = "span_valid <= skid_valid || send;"
to   = "span_valid <= skid_valid || take;"

[[mutant]]
name = "skid_set_on_skip"
area = "merge"
file = "atl_merge.sv"
from = "end else if (send) begin"
to   = "end else if (take) begin"

[[mutant]]
name = "output_loaded_on_skip"
area = "merge"
file = "atl_merge.sv"
from = ".en      (out_load && (skid_valid || send)),"
to   = ".en      (out_load && (skid_valid || take)),"
survives = "the output register then takes the skip entry as span_valid falls, and span_data is read only while span_valid is set"

[[mutant]]
name = "skid_loaded_on_skip"
area = "merge"
file = "atl_merge.sv"
from = ".en      (!out_load && send),"
to   = ".en      (!out_load && take),"
survives = "the skid register is read only with skid_valid set, which a skip entry never sets, and the next span to stall loads it again"

# ------------------------------------------------------------------------------
# CTRL register and its crossing
# ------------------------------------------------------------------------------

[[mutant]]
name = "ctrl_cull_reset_set"
area = "CULL_EN register"
file = "atl_ring.sv"
from = "ctrl_cull_en   <= 1'b0;"
to   = "ctrl_cull_en   <= 1'b1;"

[[mutant]]
name = "ctrl_cull_reset_lost"
area = "CULL_EN register"
file = "atl_ring.sv"
from = "ctrl_cull_en   <= 1'b0;"
to   = ""

[[mutant]]
name = "ctrl_cull_from_bit_2"
area = "CULL_EN register"
file = "atl_ring.sv"
from = "ctrl_cull_en   <= ring_in_data[1];"
to   = "ctrl_cull_en   <= ring_in_data[2];"

[[mutant]]
name = "ctrl_cull_not_read"
area = "CULL_EN register"
file = "atl_ring.sv"
from = "read_value = {6'd0, ctrl_cull_en, ctrl_intake_en};"
to   = "read_value = {7'd0, ctrl_intake_en};"

[[mutant]]
name = "crossing_misses_cull_change"
area = "CULL_EN crossing"
file = "atl_ring.sv"
from = "|| cfg_cull_en != ctrl_cull_en);"
to   = ");"

[[mutant]]
name = "crossing_sends_intake"
area = "CULL_EN crossing"
file = "atl_ring.sv"
from = "cfg_cull_en <= ctrl_cull_en;"
to   = "cfg_cull_en <= ctrl_intake_en;"

[[mutant]]
name = "crossing_not_taken"
area = "CULL_EN crossing"
file = "atl_ring.sv"
from = "cull_en      <= cfg_cull_en;"
to   = "cull_en      <= cull_en;"

[[mutant]]
name = "crossing_reset_set"
area = "CULL_EN crossing"
file = "atl_ring.sv"
from = "cull_en      <= 1'b0;"
to   = "cull_en      <= 1'b1;"
survives = "after a core reset the core holds no triangle until the copy has arrived, so its CULL_EN before the copy reaches no span"

# ------------------------------------------------------------------------------
# Line copy
# ------------------------------------------------------------------------------

[[mutant]]
name = "line_copy_follows_core"
area = "line copy"
file = "atl_line_ctrl.sv"
from = """
    end else if (start_line) begin
      line_cull_en <= cull_en;"""
to   = """
    end else begin
      line_cull_en <= cull_en;"""

[[mutant]]
name = "line_copy_stuck_clear"
area = "line copy"
file = "atl_line_ctrl.sv"
from = "line_cull_en <= cull_en;"
to   = "line_cull_en <= 1'b0;"

[[mutant]]
name = "line_copy_at_line_go"
area = "line copy"
file = "atl_line_ctrl.sv"
from = """
    end else if (start_line) begin
      line_cull_en <= cull_en;"""
to   = """
    end else if (line_go) begin
      line_cull_en <= cull_en;"""
survives = "the copy is taken a few cycles after the line starts, and a copy that arrives in those cycles is one that a line started less than ten ring cycles after the write may take"

[[mutant]]
name = "line_copy_reset_set"
area = "line copy"
file = "atl_line_ctrl.sv"
from = "line_cull_en <= 1'b0;"
to   = "line_cull_en <= 1'b1;"
survives = "every line loads the copy at its start, before any record is walked"

[[mutant]]
name = "lane_1_without_cull"
area = "line copy"
file = "atl.sv"
from = ".line_cull_en (line_cull_en),"
to   = ".line_cull_en (1'b0),"
occurrence = 2

# ------------------------------------------------------------------------------
# ID
# ------------------------------------------------------------------------------

[[mutant]]
name = "id_of_base"
area = "ID"
file = "atl_ring.sv"
from = "localparam logic [7:0] BLOCK_ID = 8'hA2;"
to   = "localparam logic [7:0] BLOCK_ID = 8'hA1;"
