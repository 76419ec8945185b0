# Floorplan

source [file join [file dirname [info script]] load.tcl]

set site_width 0.48
set row_height 3.78

# Sum cell and SRAM areas of the synthesized netlist. The partitions stand
# outside the top's own figure.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq "quadrant"} {
        continue
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: %s cells %.0f um2, macros %.0f um2" $level $cell_area $macro_area]

proc snap {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

if {$level eq "quadrant"} {
    # Size the core at the partition's utilization, in the plan's shape
    set utilization $::env(QUADRANT_UTILIZATION)
    set aspect $::env(QUADRANT_ASPECT)
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set core_width [snap [expr {sqrt($core_area / $aspect)}] $site_width]
    set core_height [snap [expr {$core_width * $aspect}] $row_height]

    # Keep the core wide enough for both SRAMs side by side with their halos
    set macro_row 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macro_row [expr {$macro_row + [[$inst getMaster] getWidth] / double($dbu)}]
        }
    }
    set macro_row [expr {$macro_row + 3 * $::env(MACRO_HALO)}]
    if {$core_width < $macro_row} {
        set core_width [snap $macro_row $site_width]
        set core_height [snap [expr {$core_area / $core_width}] $row_height]
    }
    set margin_x [snap $::env(CORE_MARGIN) $site_width]
    set margin_y [snap $::env(CORE_MARGIN) $row_height]
    set die_width [expr {$core_width + 2 * $margin_x}]
    set die_height [expr {$core_height + 2 * $margin_y}]
} else {
    # Take the partitions' outline from the quadrant's abstract
    set partition [[ord::get_db] findMaster quadrant]
    set partition_width [expr {[$partition getWidth] / double($dbu)}]
    set partition_height [expr {[$partition getHeight] / double($dbu)}]
    set partitions 4

    # Take the widest channels that the specification allows. The channel
    # mouths carry every partition's pin row and the clock trunk, and at
    # 20 um they overflowed in global routing.
    set channel [expr {floor($::env(CHANNEL_MAX) / $site_width) * $site_width}]
    set core_width [expr {$partitions * $partition_width + ($partitions - 1) * $channel}]

    # Keep the rails off the die edge, so that supply pins stay on TopMetal2
    set margin_x [snap $::env(CORE_MARGIN) $site_width]
    set margin_y [snap $::env(CORE_MARGIN) $row_height]
    set die_width [expr {$core_width + 2 * $margin_x}]
    set die_height [snap [expr {$die_width / 2}] $row_height]
    set core_height [expr {$die_height - 2 * $margin_y}]
    set band_height [expr {$core_height - $partition_height}]
    set band_utilization [expr {($cell_area + $macro_area) / ($core_width * $band_height)}]
    puts [format "floorplan: channel %.2f um, band %.1f um high, %.1f%% used" $channel $band_height [expr {100 * $band_utilization}]]
}

# Keep a released outline where the level must stay a drop-in, with the
# core inside the same margins
if {[info exists ::env(OUTLINE_DEF)] && $::env(OUTLINE_DEF) ne ""} {
    set handle [open $::env(OUTLINE_DEF)]
    set outline [read $handle]
    close $handle
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $outline -> def_units] ||
        ![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $outline -> die_x die_y]} {
        error "floorplan: no die area in $::env(OUTLINE_DEF)"
    }
    set die_width [expr {$die_x / double($def_units)}]
    set die_height [expr {$die_y / double($def_units)}]
    set core_width [expr {$die_width - 2 * $margin_x}]
    set core_height [expr {$die_height - 2 * $margin_y}]
    puts [format "floorplan: outline of %s, cells and macros %.1f%% of the core" $::env(OUTLINE_DEF) \
        [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Put every routing layer on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

write_db $level_dir/floorplan.odb
