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

if {$level eq "quadrant"} {
    # Every signal pin on the south edge, facing the top's band. The clock
    # pin sits mid-edge, where the trunk turns north on Metal4.
    set middle [expr {$die_width / 2}]
    set_io_pin_constraint -pin_names clk_core -region bottom:[expr {$middle - 5}]-[expr {$middle + 5}]
    set others [lsearch -all -inline -not -exact [signal_ports *] clk_core]
    set_io_pin_constraint -pin_names $others -region bottom:*
} else {
    # Ports on the sides of the top's port table, within the band, below
    # the partitions
    set partition [[ord::get_db] findMaster quadrant]
    set band_top [expr {$die_height - [$partition getHeight] / double($dbu) - 10}]
    set west [signal_ports {clk_core rst_core_n adc_* scan_*}]
    set east [signal_ports {clk_link rst_link_n lock_* link_*}]
    set_io_pin_constraint -pin_names $west -region left:10-$band_top
    set_io_pin_constraint -pin_names $east -region right:10-$band_top
    set placed [llength [concat $west $east]]
    set total [llength [signal_ports *]]
    if {$placed != $total} {
        error "pins: [expr {$total - $placed}] ports have no side"
    }
}

place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance 10 -min_distance 2

write_db $level_dir/pins.odb
