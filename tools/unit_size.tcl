# ==============================================================================
# unit_size.tcl
# Cells and area of atl by unit, with gatesyn
# ==============================================================================

# Words: the result folder, the flat run's folder, then the RTL files.
set out_dir  [lindex $argv 0]
set flat_dir [lindex $argv 1]
set sources  [lrange $argv 2 end]

source flow/atl/setup.tcl
set_thread_count $design(threads)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

foreach lib $kit(lib,slow) { read_liberty $lib }
read_lef $kit(tech_lef)
foreach lef $kit(lefs) { read_lef $lef }

set_dont_use [concat $kit(dont_use) {sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Every module stays, but logic is optimized over the borders as in the flat
# run, so only the cells at the borders differ from synth.tcl.
set_keep_hierarchy -all -across

set includes {}
if {[info exists ::env(RTL_INCLUDES)]} {
    foreach folder $::env(RTL_INCLUDES) { lappend includes -include $folder }
}
read_rtl -top $design(top) {*}$includes {*}$sources

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $design(sdc,func)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize

file mkdir $out_dir/reports
write_netlist $out_dir/units.v
report_results    > $out_dir/reports/unit_results.txt
report_cell_usage > $out_dir/reports/unit_cells.txt

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

set units {
    intake       "Intake"
    line_ctrl    "Line control with bucket memory wrappers"
    lane_0_list  "Lane 0 list manager"
    lane_0_step  "Lane 0 stepper"
    lane_0_free  "Lane 0 free map"
    lane_0_queue "Lane 0 span queue"
    lane_0_rest  "Lane 0 record memory wrappers and other logic"
    lane_1_list  "Lane 1 list manager"
    lane_1_step  "Lane 1 stepper"
    lane_1_free  "Lane 1 free map"
    lane_1_queue "Lane 1 span queue"
    lane_1_rest  "Lane 1 record memory wrappers and other logic"
    lane_2_list  "Lane 2 list manager"
    lane_2_step  "Lane 2 stepper"
    lane_2_free  "Lane 2 free map"
    lane_2_queue "Lane 2 span queue"
    lane_2_rest  "Lane 2 record memory wrappers and other logic"
    merge        "Merge and output stage"
    ring         "Ring node"
    resets       "Reset synchronizers"
    top          "Top level"
}
set lane_parts {u_list list u_stepper step u_free_map free u_span_queue queue}

foreach {key label} $units {
    set count($key)     0
    set registers($key) 0
    set area($key)      0.0
}

set is_register [dict create]
foreach cell [all_registers -cells] { dict set is_register [get_full_name $cell] 1 }

set memory_count 0
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    if {[get_property $cell is_macro]} {
        if {[get_property $cell ref_name] ne $kit(memory)} { error "unexpected macro $name" }
        incr memory_count
        continue
    }

    set path [split $name /]
    set head [lindex $path 0]
    if {[llength $path] == 1} {
        set key top
    } elseif {[regexp {^u_lane_([0-2])$} $head -> lane]} {
        set part [lindex $path 1]
        if {[dict exists $lane_parts $part]} {
            set key lane_${lane}_[dict get $lane_parts $part]
        } else {
            set key lane_${lane}_rest
        }
    } else {
        switch -- $head {
            u_intake       { set key intake }
            u_line_ctrl    { set key line_ctrl }
            u_merge        { set key merge }
            u_ring         { set key ring }
            u_core_reset   -
            u_ring_reset   -
            u_status_reset { set key resets }
            default        { error "cell $name lies in no unit" }
        }
    }

    incr count($key)
    if {[dict exists $is_register $name]} { incr registers($key) }
    set area($key) [expr {$area($key) + [get_property $cell area]}]
}

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# The macro's area is taken from its LEF outline, as the floorplan uses it.
set memory_lef [lindex $kit(lefs) [lsearch -glob $kit(lefs) *$kit(memory).lef]]
set lef [open $memory_lef]
set lef_text [read $lef]
close $lef
set size_pattern [format {MACRO %s\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $kit(memory)]
if {![regexp $size_pattern $lef_text -> width height]} {
    error "no SIZE for $kit(memory) in $memory_lef"
}
set memory_area [expr {$memory_count * $width * $height}]

# ------------------------------------------------------------------------------
# Flat run
# ------------------------------------------------------------------------------

# The flat netlist is counted with the same libraries, and its register count
# is that run's own.
write_cell_counts -netlist $flat_dir/synth.v -top $design(top) $out_dir/reports/flat_cells.txt

set flat_cells  0
set flat_area   0.0
set flat_listed 0
set flat_total  {}
set counts [open $out_dir/reports/flat_cells.txt]
foreach line [split [read $counts] \n] {
    if {[regexp {^\s*(\d+)\s+([0-9.]+)\s+cells\s*$} $line -> cells cell_area]} {
        set flat_total $cells
    } elseif {[regexp {^\s*(\d+)\s+([0-9.]+)\s+(\S+)\s*$} $line -> cells cell_area type]} {
        incr flat_listed $cells
        if {$type ne $kit(memory)} {
            incr flat_cells $cells
            set flat_area [expr {$flat_area + $cell_area}]
        }
    }
}
close $counts
if {$flat_total eq {} || $flat_listed != $flat_total} {
    error "cell counts in $out_dir/reports/flat_cells.txt do not add up"
}

set results [open $flat_dir/reports/synth_results.txt]
set results_text [read $results]
close $results
if {![regexp -line {^registers\s+(\d+)\s*$} $results_text -> flat_registers]} {
    error "no register count in $flat_dir/reports/synth_results.txt"
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set csv [open $out_dir/units.csv w]
puts $csv "kind,unit,cells,registers,area_um2"
foreach {key label} $units {
    puts $csv [format "unit,%s,%d,%d,%.3f" $label $count($key) $registers($key) $area($key)]
}
puts $csv [format "memory,Memories,%d,0,%.3f" $memory_count $memory_area]
puts $csv [format "flat,Flat synthesis,%d,%d,%.3f" $flat_cells $flat_registers $flat_area]
close $csv
