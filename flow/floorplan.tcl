source flow/setup.tcl
read_cell_libraries
read_verilog $build_dir/synth.v
link_design timd
apply_dont_use
read_constraints $func_sdc

# OUTLINE
# A 1.4:1 box less its northeast corner (40% of the width, 50% of the height).
# Every edge lies on the site and row grid, so the notch cuts rows cleanly.
set site_width 0.054
set row_height 0.27
set margin 1.08
set box_width [expr {$::env(TIMD_BOX_WIDTH) + 0.0}]
set width [expr {round($box_width / $site_width) * $site_width}]
set height [expr {round($box_width / 1.4 / $row_height) * $row_height}]
set notch_x [expr {$width - round(0.4 * $width / $site_width) * $site_width}]
set notch_y [expr {$height - round(0.5 * $height / $row_height) * $row_height}]
set core_top [expr {$height - $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] $core_top]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# NOTCH
# The line buffers of the loop filter sit here: no rows, cells, pins or wires of ours.
set notch [list [dbu $notch_x] [dbu $notch_y] [dbu $width] [dbu $height]]
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer {*}$notch
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    # The row just under the notch goes too, since its upper rail would lie on the notch edge.
    if {[$box yMax] >= [lindex $notch 1] && [$box xMax] > [lindex $notch 0]} {
        set name [$row getName]
        set site [$row getSite]
        set origin_x [$box xMin]
        set origin_y [$box yMin]
        set orient [$row getOrient]
        set sites [expr {([lindex $notch 0] - $origin_x) / [$site getWidth]}]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
    }
}

# MACRO ROW
# One row flush with the north edge, from the west edge to the notch. Like macros stand
# back to back, and each channel serves the pin edges of the two columns beside it.
proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}
proc compare_names {a b} {
    set names [list [$a getName] [$b getName]]
    return [expr {[lindex [lsort -dictionary $names] 0] eq [lindex $names 0] ? -1 : 1}]
}

set wide [macros_of fakeram_256x128]
set narrow [macros_of fakeram7_256x32]
set line [macros_of fakeram_256x64]
if {[llength $wide] != 4 || [llength $narrow] != 4 || [llength $line] != 2} {
    error "expected 4 fakeram_256x128, 4 fakeram7_256x32 and 2 fakeram_256x64, found [llength $wide], [llength $narrow], [llength $line]"
}

# Each entry is a column: its macros from north to south, orientation, channel after it.
set columns [list \
    [list [lindex $wide 0] MY 1] \
    [list [lindex $wide 1] R0 0] \
    [list [lindex $wide 2] MY 1] \
    [list [lindex $wide 3] R0 0] \
    [list [lrange $narrow 0 1] MY 1] \
    [list [lrange $narrow 2 3] R0 0] \
    [list $line MY 1]]

set macro_width 0.0
set channels 0
foreach column $columns {
    lassign $column insts orient gap
    set macro_width [expr {$macro_width + [[[lindex $insts 0] getMaster] getWidth] / double($dbu)}]
    incr channels $gap
}
set channel [expr {floor(($notch_x - $margin - $macro_width) / $channels / $site_width) * $site_width}]
if {$channel < 8.0} {
    error "macro channels of $channel um are under 8 um: widen the outline"
}
puts "macro row: [format %.2f $macro_width] um of macros, $channels channels of [format %.3f $channel] um"

set x $margin
foreach column $columns {
    lassign $column insts orient gap
    set y $core_top
    foreach inst $insts {
        set master [$inst getMaster]
        # The M4 pins land on tracks when y is a multiple of the M4 pitch.
        set y [expr {floor(($y - [$master getHeight] / double($dbu)) / 0.048) * 0.048}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        $inst setPlacementStatus FIRM
    }
    set x [expr {$x + [$master getWidth] / double($dbu) + $gap * $channel}]
}

# Macro legality: inside the core and clear of the notch, R0 or MY, no overlap.
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    if {[$box xMax] > [lindex $notch 0] && [$box yMax] > [lindex $notch 1]} {
        error "[$inst getName] reaches into the notch"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        error "[$inst getName] is [$inst getOrient], only R0 and MY keep its pins off the die edge"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend placed $inst
}

# ROWS AND TAPS
# Rows in the channels are about 6 um long, so each ends in its own tap.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

# PINS
place_pins_by_edge

write_db $build_dir/floorplan.odb
