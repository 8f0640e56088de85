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
name = "culled_span_pushed"
area = "cull term"
file = "atl_stepper.sv"
from = "assign span_push   = s2_record && !culled;"
to   = "assign span_push   = s2_record;"

[[mutant]]
name = "span_dropped_without_enable"
area = "cull term"
file = "atl_stepper.sv"
from = "assign culled      = s2_record && cull_en && !(|s2_gt);"
to   = "assign culled      = s2_record && !(|s2_gt);"

[[mutant]]
name = "span_dropped_on_covered_rows"
area = "cull term"
file = "atl_stepper.sv"
from = "assign culled      = s2_record && cull_en && !(|s2_gt);"
to   = "assign culled      = s2_record && cull_en && !(|(s2_gt & s2_rows));"

# ------------------------------------------------------------------------------
# Credit return
# ------------------------------------------------------------------------------

[[mutant]]
name = "credit_kept_by_cull"
area = "credit return"
file = "atl_list.sv"
from = "+ {2'b00, popped} + {2'b00, culled};"
to   = "+ {2'b00, popped};"

[[mutant]]
name = "credit_returned_every_cycle"
area = "credit return"
file = "atl_list.sv"
from = "+ {2'b00, popped} + {2'b00, culled};"
to   = "+ {2'b00, popped} + {2'b00, 1'b1};"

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
