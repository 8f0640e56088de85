# ==============================================================================
# synth_eco.tcl
# Synthesis of the ECO revision, guided by the base run
# ==============================================================================

# Words: the result folder, the base run's choices, then the RTL files in
# the order of the ECO's design.json.
set like [lindex $argv 1]
set argv [lreplace $argv 1 1]
if {![file exists $like]} { error "synth_eco: no choices file $like from the base run" }

# The base script runs unchanged, with its build guided by the base run's
# choices, so that logic the change leaves alone keeps its cells.
rename synthesize synthesize_unguided
proc synthesize {args} { synthesize_unguided {*}$args -like $::like }

source tools/synth.tcl
