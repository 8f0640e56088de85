# ==============================================================================
# write_sdf.tcl
# SDF of a routed netlist at one corner
# ==============================================================================

# Usage: sta -no_splash -exit scripts/write_sdf.tcl, from the repository root,
# with NETLIST_DIR (final.v and final.CORNER.spef), CORNER and SDF set.

source flow/atl/setup.tcl

set netlist_dir $::env(NETLIST_DIR)
set corner      $::env(CORNER)
set sdf         $::env(SDF)

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

foreach lib $kit(lib,$corner) { read_liberty $lib }
read_verilog $netlist_dir/final.v
link_design $design(top)

# The functional constraints give the ports' slews and loads. Their derates
# are taken off, so that the delays are the corner's own.
read_sdc $design(sdc,func)
unset_timing_derate
read_spef $netlist_dir/final.$corner.spef

# ------------------------------------------------------------------------------
# SDF
# ------------------------------------------------------------------------------

write_sdf -divider . -digits 4 -no_timestamp $sdf.raw

# The memory's checks carry their own conditions in the kit's model, which
# are not always those of the Liberty (A_BM is checked on writes alone in the
# model and on every access in the Liberty), and the simulator applies a
# COND only where the model's check has the same one. The conditions are
# taken off the memory's checks, so that each value reaches the model's
# check of its pins and the model's own condition decides when it applies.
set in [open $sdf.raw r]
set text [read $in]
close $in
set conditions [regsub -all {\(COND \w+ (\((?:posedge|negedge) [^()]+\))\)} $text {\1} text]

# In functional mode a scan flop takes D, but the kit's model checks SCD
# whatever SCE holds, so a chain neighbour that a reset clears shows as a
# violation at a flop that does not sample it. The SCD checks are left out
# and the model's zero limits stand for them: the SDF is for functional runs.
set scan_checks [regsub -all {\n *\((?:SETUP|HOLD) \((?:posedge|negedge) SCD\) [^\n]*} $text {} text]

set out [open $sdf w]
puts -nonewline $out $text
close $out
file delete $sdf.raw
puts "write_sdf: $sdf at the $corner corner, $conditions conditions taken off memory checks, $scan_checks SCD checks left out"
exit
