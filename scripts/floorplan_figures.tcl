# Utilization, channels and clock figures of one level

set stage [file rootname [file tail $::env(STAGE_INPUT)]]
set stage_corners slow
set ::clock_tree_built [expr {$stage ne "place"}]
source flow/load.tcl
puts "figures: $level, $::env(STAGE_INPUT)"

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "figures: FAIL $message"
}
proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# Sort instances into cells, SRAMs and partitions
set core [$block getCoreArea]
set srams {}
set partitions {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$master getName] eq "quadrant"} {
            lappend partitions $inst
        } else {
            lappend srams $inst
        }
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        lappend cells $inst
    }
}
proc area_of {insts} {
    set total 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set total [expr {$total + [microns [$box dx]] * [microns [$box dy]]}]
    }
    return $total
}

# Utilization of the partition core, or of the top's band below the partitions
if {$level eq "quadrant"} {
    set region_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cell_area [area_of $cells]
    puts [format "figures: partition utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f x %.0f um), planned %.0f%%" \
        [expr {100 * ($cell_area + [area_of $srams]) / $region_area}] $cell_area [area_of $srams] \
        [microns [$core dx]] [microns [$core dy]] [expr {100 * $::env(QUADRANT_UTILIZATION)}]]
} else {
    set band_top [$core yMax]
    foreach partition $partitions {
        set band_top [expr {min($band_top, [[$partition getBBox] yMin])}]
    }
    # Leave the channel repeaters and trunk buffers out, as the plan does
    set band_cells {}
    set channel_cells 0
    foreach inst $cells {
        if {[[$inst getBBox] yMin] < $band_top} {
            lappend band_cells $inst
        } else {
            incr channel_cells
        }
    }
    set region_area [expr {[microns [$core dx]] * [microns [expr {$band_top - [$core yMin]}]]}]
    set cell_area [area_of $band_cells]
    puts [format "figures: band utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, band %.0f x %.0f um), planned %.0f%%, %d cells in the channels left out" \
        [expr {100 * ($cell_area + [area_of $srams]) / $region_area}] $cell_area [area_of $srams] \
        [microns [$core dx]] [microns [expr {$band_top - [$core yMin]}]] [expr {100 * $::env(TOP_UTILIZATION)}] $channel_cells]

    # Channels between neighbouring partitions
    if {[llength $partitions] != 4} {
        fail "[llength $partitions] partitions, not 4"
    }
    set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
    for {set index 1} {$index < [llength $ordered]} {incr index} {
        set west [lindex $ordered [expr {$index - 1}]]
        set east [lindex $ordered $index]
        set width [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        puts [format "figures: channel %s to %s %.2f um" [$west getName] [$east getName] $width]
        if {$width > $::env(CHANNEL_MAX) + 1e-6 || $width < 0} {
            fail [format "channel %s to %s is %.2f um, outside 0 to %s um" [$west getName] [$east getName] $width $::env(CHANNEL_MAX)]
        }
    }
}

# Clock figures need a built tree
if {$stage eq "place"} {
    fail "no clock tree exists in $::env(STAGE_INPUT)"
} else {
    if {$stage eq "route"} {
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
        set spef [file join [file dirname $::env(STAGE_INPUT)] figures.spef]
        write_spef $spef
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }

    # Report physical arrival, without the OCV and aging derates
    unset_timing_derate
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set groups {registers {} SRAMs {}}
        foreach pin [get_pins -quiet -of_objects [all_registers -cells -clock $clock] -filter "is_register_clock == 1"] {
            set master [[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] getMaster]
            if {[$master getName] eq "quadrant"} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne ""} {
                dict lappend groups [expr {[$master isBlock] ? "SRAMs" : "registers"}] $arrival
            }
        }
        if {[llength [dict get $groups registers]] == 0} {
            fail "no register clocked by $name"
        }
        dict for {kind arrivals} $groups {
            if {[llength $arrivals] == 0} continue
            set arrivals [lsort -real $arrivals]
            puts [format "figures: %s, %d %s, insertion %.3f to %.3f ns, skew %.3f ns" $name [llength $arrivals] \
                $kind [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
        }
    }

    # Partition clock pins, with the latency inside each from its timing view
    if {[llength $partitions]} {
        set pin_arrivals {}
        foreach partition $partitions {
            set pin [get_pins [$partition getName]/clk_core]
            set arrival [get_property $pin arrival_max_rise]
            lappend pin_arrivals $arrival
            puts [format "figures: %s/clk_core insertion %.3f ns" [$partition getName] $arrival]
        }
        set pin_arrivals [lsort -real $pin_arrivals]
        puts [format "figures: partition clock pins, insertion %.3f to %.3f ns, skew %.3f ns" \
            [lindex $pin_arrivals 0] [lindex $pin_arrivals end] [expr {[lindex $pin_arrivals end] - [lindex $pin_arrivals 0]}]]
        report_clock_latency -clocks clk_core -include_internal_latency -digits 3
    }
}

if {$failures} {
    puts "figures: FAIL $level, $failures failures"
    exit 1
}
puts "figures: PASS $level"
