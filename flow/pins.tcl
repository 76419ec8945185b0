# Pin placement

source [file join [file dirname [info script]] load.tcl]

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc signal_ports {patterns} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend ports [$bterm getName]
                break
            }
        }
    }
    return $ports
}

if {[info exists ::env(OUTLINE_DEF)] && $::env(OUTLINE_DEF) ne ""} {
    # Put every signal pin where the released outline has it
    set handle [open $::env(OUTLINE_DEF)]
    set outline [read $handle]
    close $handle
    regexp {UNITS DISTANCE MICRONS (\d+)} $outline -> def_units
    set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
    set placed 0
    foreach {match name layer x1 y1 x2 y2 x y} [regexp -all -inline -- $pattern $outline] {
        set center_x [expr {($x + ($x1 + $x2) / 2.0) / $def_units}]
        set center_y [expr {($y + ($y1 + $y2) / 2.0) / $def_units}]
        set size [list [expr {($x2 - $x1) / double($def_units)}] [expr {($y2 - $y1) / double($def_units)}]]
        place_pin -pin_name $name -layer $layer -location [list $center_x $center_y] -pin_size $size
        incr placed
    }
    set total [llength [signal_ports *]]
    if {$placed != $total} {
        error "pins: $placed of $total signal pins found in $::env(OUTLINE_DEF)"
    }
    puts "pins: $placed pins from $::env(OUTLINE_DEF)"
} elseif {$level eq "quadrant"} {
    # Every signal pin on the south edge, facing the top's band, in the order
    # of the data flow below it: samples from the capture at the west end,
    # errors and phases to the collection, then readouts and the
    # configuration bus, which come from the FIR and the link further east.
    set order {
        scan_en scan_mode scan_in* rst_n
        sample* slot sample_valid
        error* beat_valid beat_run phase*
        readout_strobe ratio_code* readout_data* readout_valid
        cfg_addr* cfg_wdata* cfg_write cfg_read cfg_done cfg_error
        status* scan_out*
    }
    set ordered {}
    foreach pattern $order {
        foreach port [lsort -dictionary [signal_ports [list $pattern]]] {
            if {$port ni $ordered} {
                lappend ordered $port
            }
        }
    }
    set others [lsearch -all -inline -not -exact [signal_ports *] clk_core]
    if {[llength $ordered] != [llength $others]} {
        error "pins: [expr {[llength $others] - [llength $ordered]}] ports are missing from the order"
    }

    # Put the clock pin mid-edge on Metal4, where the trunk turns north, at
    # the trunk rule's width
    set middle [expr {round($die_width / 2 / 0.48) * 0.48}]
    place_pin -pin_name clk_core -layer Metal4 -location [list $middle 0] -pin_size {0.40 2.0} -force_to_die_boundary

    # Spread the others evenly over the full edge, 10 um from the corners and
    # the clock pin, on Metal2 and Metal4 in turn
    set clock_gap 10.0
    set span [expr {$die_width - 2 * 10.0 - 2 * $clock_gap}]
    set pitch [expr {$span / ([llength $ordered] - 1)}]
    set index 0
    foreach port $ordered {
        set x [expr {10.0 + $index * $pitch}]
        if {$x > $middle - $clock_gap} {
            set x [expr {$x + 2 * $clock_gap}]
        }
        set x [expr {round($x / 0.48) * 0.48}]
        set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
        place_pin -pin_name $port -layer $layer -location [list $x 0] -force_to_die_boundary
        incr index
    }
    puts [format "pins: %d pins on the south edge, %.2f um apart" [expr {$index + 1}] $pitch]
} else {
    # Ports on the sides of the top's port table, within the band, below
    # the partitions
    set partition [[ord::get_db] findMaster quadrant]
    set band_top [expr {$die_height - [$partition getHeight] / double($dbu) - 10}]

    # Put the clock pins on Metal5 halfway up the band, so that each trunk
    # starts on its own layer
    set clock_y [expr {round($band_top / 2 / 0.42) * 0.42}]
    place_pin -pin_name clk_core -layer Metal5 -location [list 0 $clock_y] -pin_size {2.0 0.40} -force_to_die_boundary
    place_pin -pin_name clk_link -layer Metal5 -location [list $die_width $clock_y] -pin_size {2.0 0.40} -force_to_die_boundary

    set west [signal_ports {rst_core_n adc_* scan_*}]
    set east [signal_ports {rst_link_n lock_* link_*}]
    set_io_pin_constraint -pin_names $west -region left:10-$band_top
    set_io_pin_constraint -pin_names $east -region right:10-$band_top
    set placed [expr {[llength [concat $west $east]] + 2}]
    set total [llength [signal_ports *]]
    if {$placed != $total} {
        error "pins: [expr {$total - $placed}] ports have no side"
    }
    place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance 10 -min_distance 2
}

write_db $level_dir/pins.odb
