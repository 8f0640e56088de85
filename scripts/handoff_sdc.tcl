# ==============================================================================
# handoff_sdc.tcl
# Stand-alone constraints of one mode for the hand-off
# ==============================================================================

# Usage: tclsh scripts/handoff_sdc.tcl MODE SDC OUT

# The SDC runs in an interpreter whose SDC commands only print themselves, so
# loops and variables come out as plain values. Driving cells are left out,
# because a timing model counts them into its arcs, and each clock's mean
# register arrival is written as the plain clock.

lassign $argv mode source_sdc out_path
if {$out_path eq ""} {
    puts stderr "usage: tclsh scripts/handoff_sdc.tcl MODE SDC OUT"
    exit 2
}

set lines {}
set pending_title {}
set pending_note {}
set dropped 0

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

proc rule {} { return "# [string repeat - 78]" }

# Objects are returned as the text of their query, which is printed as it
# stands. Names go in braces where they hold a bracket or a space.
set objects [dict create]

proc object {text} {
    dict set ::objects $text 1
    return $text
}

proc word {text} {
    if {[dict exists $::objects $text]} { return $text }
    if {[regexp {^[-\w.]+$} $text]} { return $text }
    return "{[join $text { }]}"
}

proc emit {command args} {
    global lines pending_title pending_note
    if {[llength $pending_title]} {
        lappend lines "" [rule] "# $pending_title" [rule] ""
        set pending_title {}
    }
    if {[llength $pending_note]} {
        if {[lindex $lines end] ne ""} { lappend lines "" }
        lappend lines {*}$pending_note
        set pending_note {}
    }
    lappend lines [join [concat $command [lmap arg $args { word $arg }]] " "]
}

# ------------------------------------------------------------------------------
# SDC commands
# ------------------------------------------------------------------------------

interp create sdc
foreach command {create_clock set_case_analysis set_clock_uncertainty set_timing_derate set_load
                 set_input_delay set_output_delay set_max_delay set_false_path} {
    interp alias sdc $command {} emit $command
}
interp alias sdc set_driving_cell {} apply {args { incr ::dropped }}

foreach command {get_ports get_clocks} {
    interp alias sdc $command {} apply {{command names} { object "\[$command [word $names]\]" }} $command
}
interp alias sdc all_clocks {} apply {{} { object {[all_clocks]} }}
interp alias sdc all_registers {} apply {{args} { object "\[all_registers [join $args { }]\]" }}
interp alias sdc at_mean_arrival {} apply {{clock} { return [list -clock $clock] }}

# A bus index such as scan_in[16] reads as a command, which the timer
# answers with its own text.
interp eval sdc {
    proc unknown {name args} {
        if {![llength $args] && [string is integer -strict $name]} { return "\[$name\]" }
        error "invalid command name \"$name\""
    }
}

# Commands by section of the source file. A comment block above a command is
# kept with it, and a section whose commands print nothing is left out.
proc run_file {path} {
    global pending_title pending_note
    if {[string match /opt/* $path]} return
    if {[catch {open $path} channel]} { error "cannot read $path" }
    set text [read $channel]
    close $channel
    set note {}
    set command {}
    set ruled 0
    foreach line [split $text \n] {
        if {$command eq ""} {
            if {[regexp {^#\s*[-=]{20,}\s*$} $line]} { set ruled 1; set note {}; continue }
            if {$ruled && [regexp {^#\s*(\S.*)$} $line -> title]} {
                if {![regexp {\.sdc$} $title]} { set pending_title $title; set pending_note {} }
                set ruled 0
                continue
            }
            set ruled 0
            if {[string match "#*" [string trim $line]]} { lappend note $line; continue }
            if {[string trim $line] eq ""} { set note {}; continue }
        }
        append command $line \n
        if {![info complete $command]} continue
        set pending_note $note
        if {[regexp {^\s*source\s+(\S+)} $command -> sourced]} {
            run_file $sourced
        } elseif {[catch {sdc eval $command} message]} {
            error "$path: $message in: [string trim $command]"
        }
        set pending_note {}
        set note {}
        set command {}
    }
}

if {[catch {run_file $source_sdc} message]} {
    puts stderr "handoff_sdc: $message"
    exit 1
}

# ------------------------------------------------------------------------------
# File
# ------------------------------------------------------------------------------

set name [file tail $out_path]
set header [list "# [string repeat = 78]" "# $name" "# Hand-off constraints of atl, $mode mode" "# [string repeat = 78]" "" \
    "# Port budgets count from each clock's mean arrival at the block's registers," \
    "# which the chip's tree is balanced to. Input drivers are left out here and" \
    "# given in the Onitsha-ATL integration datasheet, section 4."]
set channel [open $out_path w]
puts $channel [join [concat $header $lines] \n]
close $channel
puts "handoff_sdc: $name from $source_sdc, [llength [lsearch -all -regexp $lines {^(set_|create_)}]] commands, $dropped driving cells left out"
