# Macro placement

source [file join [file dirname [info script]] load.tcl]

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_HALO)

proc macro_width {inst} {
    expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDefUnits])}
}
proc macro_height {inst} {
    expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDefUnits])}
}

# Find macros by master and instance name
proc find_macro {master_pattern inst_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $master_pattern [[$inst getMaster] getName]]
                && [string match $inst_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] instances of $master_pattern named $inst_pattern"
    }
    return [lindex $found 0]
}

# Place, fix and keep cells a halo away
proc put_macro {inst x y orientation halo} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set margin [ord::microns_to_dbu $halo]
    odb::dbBlockage_create [ord::get_db_block] \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] $inst
    puts [format "macros: %s %s at %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

if {$level eq "quadrant"} {
    # Both SRAMs on the north edge, pins facing south into the loop datapath.
    # The sine table stands west above the NCO and mixer, the code memory east.
    set sine_table [find_macro RM_IHPSG13_1P_256x32* *u_sine_table*]
    set code_memory [find_macro RM_IHPSG13_1P_256x16* *u_code_memory*]
    set y [expr {$core_uy - [macro_height $sine_table]}]
    put_macro $sine_table $core_lx $y R0 $halo
    set y [expr {$core_uy - [macro_height $code_memory]}]
    put_macro $code_memory [expr {$core_ux - [macro_width $code_memory]}] $y R0 $halo
} else {
    # Partitions in one row along the north edge, flush with the die, in R0
    set partition_width [macro_width [find_macro quadrant *u_quadrant0]]
    set channel [expr {(($core_ux - $core_lx) - 4 * $partition_width) / 3}]
    set x $core_lx
    foreach index {0 1 2 3} {
        set partition [find_macro quadrant *u_quadrant$index]
        put_macro $partition $x [expr {$core_uy - [macro_height $partition]}] R0 $::env(PARTITION_HALO)
        set x [expr {$x + $partition_width + $channel}]
    }
    puts [format "macros: channels %.2f um" $channel]

    # Keep global placement out of the channels and their mouths, 40 um
    # deep and 20 um either side, where the pins at the partitions' corners
    # and the trunk need the tracks. The blockages are soft, so repair and
    # trunk buffers may still stand there.
    set mouth_depth 40.0
    set mouth_side 20.0
    set partition_bottom [expr {$core_uy - [macro_height [find_macro quadrant *u_quadrant0]]}]
    for {set index 1} {$index < 4} {incr index} {
        set channel_west [expr {$core_lx + $index * $partition_width + ($index - 1) * $channel}]
        set blockage [odb::dbBlockage_create $block \
            [ord::microns_to_dbu [expr {$channel_west - $mouth_side}]] \
            [ord::microns_to_dbu [expr {$partition_bottom - $mouth_depth}]] \
            [ord::microns_to_dbu [expr {$channel_west + $channel + $mouth_side}]] \
            [ord::microns_to_dbu $core_uy]]
        $blockage setSoft
    }
    puts "macros: soft blockages over 3 channels and their mouths"

    # Top SRAMs along the south edge in data-flow order, mirrored so that
    # their pins face north into the band
    set memories [list \
        [find_macro RM_IHPSG13_1P_256x64* *u_history0*] \
        [find_macro RM_IHPSG13_1P_256x64* *u_history1*] \
        [find_macro RM_IHPSG13_1P_256x32* *u_coefficients*] \
        [find_macro RM_IHPSG13_1P_256x64* *u_frame_buffer*]]
    set row_width 0.0
    foreach memory $memories {
        set row_width [expr {$row_width + [macro_width $memory]}]
    }
    set gap [expr {(($core_ux - $core_lx) - $row_width) / ([llength $memories] + 1)}]
    if {$gap < $halo} {
        error "macros: the top SRAMs need [expr {$row_width + 5 * $halo}] um, the die has [expr {$core_ux - $core_lx}]"
    }
    set x [expr {$core_lx + $gap}]
    foreach memory $memories {
        put_macro $memory [expr {round($x / 0.48) * 0.48}] $core_ly MX $halo
        set x [expr {$x + [macro_width $memory] + $gap}]
    }
}

# Cut the rows under every macro and a strip round it, which the macro
# grids need; the blockages above hold the wider SRAM halos.
cut_rows -halo_width_x $::env(ROW_CUT) -halo_width_y $::env(ROW_CUT)

write_db $level_dir/macros.odb
