# ==============================================================================
# floorplan.tcl
# Outline, memories and pins of block atl
# ==============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $kit(site)]
    if {$site ne "NULL"} break
}
set site_w [expr {[$site getWidth] / double($dbu)}]
set row_h  [expr {[$site getHeight] / double($dbu)}]

proc snap {value pitch} { expr {ceil($value / $pitch - 1e-9) * $pitch} }

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set core_w   [snap $outline(core_width)  $site_w]
set core_h   [snap $outline(core_height) $row_h]
set margin_x [snap $outline(core_margin) $site_w]
set margin_y [snap $outline(core_margin) $row_h]
set die_w    [expr {$core_w + 2 * $margin_x}]
set die_h    [expr {$core_h + 2 * $margin_y}]

initialize_floorplan -site $kit(site) \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $layers(track_x) -y_offset 0 -y_pitch $layers(track_y)
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# Memories are found by master, and placed by the lane and word digits, or the
# bucket parity, in their names.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $kit(memory)} continue
    set name [$inst getName]
    if {[regexp {u_lane_(\d+)\W+u_word_(\d+)\W} $name -> lane word]} {
        dict set memories lane,$lane,$word $inst
    } elseif {[regexp {u_bucket_(even|odd)\W} $name -> parity]} {
        dict set memories bucket,$parity $inst
    } else {
        error "floorplan: memory $name is neither a record word nor a bucket"
    }
}
if {[dict size $memories] != 14} { error "floorplan: [dict size $memories] memories found, 14 expected" }

set memory_w [expr {[[[dict get $memories lane,0,0] getMaster] getWidth]  / double($dbu)}]
set memory_h [expr {[[[dict get $memories lane,0,0] getMaster] getHeight] / double($dbu)}]

# Lane columns share the free width: a side channel at each edge and two wider
# inner channels for the clock trunk and the words that cross to the merge.
set free_w  [expr {$core_w - 3 * $memory_w}]
set side_w  [expr {$free_w * $macros(side_share) / (2 * $macros(side_share) + 2 * $macros(inner_share))}]
set inner_w [expr {$side_w * $macros(inner_share) / $macros(side_share)}]

# Pins are on the bottom edge in R0. Word 0 and word 2 are mirrored to face
# north, so each back-to-back pair turns its pins away from the other.
set word_y(3)  [snap $macros(south_band) $row_h]
set word_y(2)  [snap [expr {$word_y(3) + $memory_h + $macros(pair_gap)}] $row_h]
set word_y(1)  [snap [expr {$word_y(2) + $memory_h + $macros(step_channel)}] $row_h]
set word_y(0)  [snap [expr {$word_y(1) + $memory_h + $macros(pair_gap)}] $row_h]
set word_orient {0 MX 1 R0 2 MX 3 R0}
set bucket_y   [expr {floor(($core_h - $macros(top_margin) - $memory_h) / $row_h) * $row_h}]

proc place_memory {inst x y orient} {
    global margin_x margin_y macros dbu
    set x [expr {round(($margin_x + $x) * 200) / 200.0}]
    set y [expr {round(($margin_y + $y) * 200) / 200.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set halo [expr {round($macros(halo) * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

for {set lane 0} {$lane < 3} {incr lane} {
    set column_x($lane) [snap [expr {$side_w + $lane * ($memory_w + $inner_w)}] $site_w]
    for {set word 0} {$word < 4} {incr word} {
        place_memory [dict get $memories lane,$lane,$word] $column_x($lane) $word_y($word) [dict get $word_orient $word]
    }
}

# Buckets sit above lanes 0 and 2 with their pins facing south.
place_memory [dict get $memories bucket,even] $column_x(0) $bucket_y R0
place_memory [dict get $memories bucket,odd]  $column_x(2) $bucket_y R0

cut_rows -halo_width_x $macros(halo) -halo_width_y $macros(halo)

# ------------------------------------------------------------------------------
# Channel mouths
# ------------------------------------------------------------------------------

# Wires from the pin rows turn into the inner and side channels at the corners
# of each column's pin-facing edges, where the memories leave only Metal5 for
# horizontal tracks. Soft blockages keep the global placer's cells out of
# those corners, so that the tracks there serve the wires. The row above
# word 0 uses every track, so its mouths reach 60 um from the edge: at 40,
# the spare islands' base left 2 to 8 tracks over there (runs 29 and 30).
set mouth_w 60.0
set mouth_h {3 40.0 2 40.0 1 40.0 0 60.0}
set pin_edges [list [expr {$word_y(3)}] [expr {$word_y(2) + $memory_h}] [expr {$word_y(1)}] [expr {$word_y(0) + $memory_h}]]
set pin_sides {below above below above}
set mouths 0
for {set lane 0} {$lane < 3} {incr lane} {
    set left  [expr {$margin_x + $column_x($lane)}]
    set right [expr {$left + $memory_w}]
    foreach edge $pin_edges side $pin_sides word {3 2 1 0} {
        set edge [expr {$margin_y + $edge}]
        set height [dict get $mouth_h $word]
        if {$side eq "below"} {
            set y0 [expr {$edge - $height}]
            set y1 [expr {$edge + $height / 2}]
        } else {
            set y0 [expr {$edge - $height / 2}]
            set y1 [expr {$edge + $height}]
        }
        foreach {x0 x1} [list [expr {$left - $mouth_w}] [expr {$left + $mouth_w / 2}] [expr {$right - $mouth_w / 2}] [expr {$right + $mouth_w}]] {
            set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
            set blockage [odb::dbBlockage_create $block {*}$box]
            $blockage setSoft
            incr mouths
        }
    }
}
puts "floorplan: $mouths soft blockages at the channel mouths"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend ports [$bterm getName] }
}
set north [lsearch -all -inline -glob $ports tri_*]
set south [lsearch -all -inline -glob $ports span_*]
set west  [lmap port $ports { if {[string match tri_* $port] || [string match span_* $port] || $port eq "clk"} continue; set port }]

# The triangle pins lie between the bucket memories.
set north_from [expr {$margin_x + $column_x(0) + $memory_w + $macros(halo)}]
set north_to   [expr {$margin_x + $column_x(2) - $macros(halo)}]
set_io_pin_constraint -pin_names $north -region top:$north_from-$north_to
set_io_pin_constraint -pin_names $south -region bottom:[expr {$margin_x + $side_w}]-[expr {$die_w - $margin_x - $side_w}]
set_io_pin_constraint -pin_names $west  -region left:[expr {$margin_y + 60}]-[expr {$die_h - $margin_y}]

# The chip's clock pad and root buffer sit at the southwest corner.
place_pin -pin_name clk -layer $layers(pins_h) -location [list 0 [expr {$margin_y + 2 * $row_h}]] -pin_size {0.3 0.6} -force_to_die_boundary

place_pins -hor_layers $layers(pins_h) -ver_layers $layers(pins_v) -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks
