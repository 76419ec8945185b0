# Floorplan and scan check

set level $::env(LEVEL)
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "check: FAIL $message"
}

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: $level, $::env(STAGE_INPUT)"

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}
proc box_area {box} {
    expr {[microns [$box dx]] * [microns [$box dy]]}
}

# Sort instances into cells, SRAMs and partitions
set cell_area 0.0
set srams {}
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$master getName] eq "quadrant"} {
            lappend partitions $inst
        } else {
            lappend srams $inst
        }
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + [box_area [$inst getBBox]]}]
    }
}
set sram_area 0.0
foreach sram $srams {
    set sram_area [expr {$sram_area + [box_area [$sram getBBox]]}]
}

# Utilization of the partition, or of the top's band alone
set target $::env(CHECK_UTILIZATION)
if {$level eq "quadrant"} {
    set region_area [box_area $core]
    set region "partition core"
} else {
    set band_top [$core yMax]
    foreach partition $partitions {
        set band_top [expr {min($band_top, [[$partition getBBox] yMin])}]
    }
    set region_area [expr {[microns [$core dx]] * [microns [expr {$band_top - [$core yMin]}]]}]
    set region "band"
}
set utilization [expr {($cell_area + $sram_area) / $region_area}]
puts [format "check: %s utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, area %.0f um2), planned %.0f%%" \
    $region [expr {100 * $utilization}] $cell_area $sram_area $region_area [expr {100 * $target}]]
# Allow for what scan, repair and legalisation add on top of the plan
if {$utilization < $target - 0.03 || $utilization > 0.75} {
    fail [format "%s utilization %.1f%% is outside %.0f%% to 75%%" $region [expr {100 * $utilization}] [expr {100 * ($target - 0.03)}]]
}

# Macro orientation and edge
foreach sram $srams {
    set box [$sram getBBox]
    set name [$sram getName]
    if {$level eq "quadrant"} {
        if {[$sram getOrient] ne "R0" || [$box yMax] != [$core yMax]} {
            fail "$name is [$sram getOrient] at [microns [$box yMax]] um, not R0 on the north edge"
        }
    } elseif {[$sram getOrient] ne "MX" || [$box yMin] != [$core yMin]} {
        fail "$name is [$sram getOrient] at [microns [$box yMin]] um, not MX on the south edge"
    }
}
foreach partition $partitions {
    set box [$partition getBBox]
    if {[$partition getOrient] ne "R0" || [$box yMax] != [$core yMax]} {
        fail "[$partition getName] is [$partition getOrient], not R0 on the north edge"
    }
}
if {$level eq "phasemeter"} {
    set lefts [lsort -integer [lmap partition $partitions { [$partition getBBox] xMin }]]
    for {set index 1} {$index < [llength $lefts]} {incr index} {
        set channel [expr {[microns [lindex $lefts $index]] - [microns [lindex $lefts [expr {$index - 1}]]] - [microns [[[lindex $partitions 0] getMaster] getWidth]]}]
        if {$channel > 40.0 + 1e-6} {
            fail [format "channel %d is %.2f um wide, over 40 um" $index $channel]
        }
    }
    if {[llength $partitions] != 4 || [llength $srams] != 4} {
        fail "[llength $partitions] partitions and [llength $srams] SRAMs, not 4 and 4"
    }
} elseif {[llength $srams] != 2} {
    fail "[llength $srams] SRAMs, not 2"
}
puts "check: [llength $srams] SRAMs and [llength $partitions] partitions placed"

# Keep-outs: no cell within a macro's halo
foreach macro [concat $srams $partitions] {
    set halo [expr {[[$macro getMaster] getName] eq "quadrant" ? $::env(PARTITION_HALO) : $::env(MACRO_HALO)}]
    set margin [expr {round($halo * $dbu) - 1}]
    set box [$macro getBBox]
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMax] + $margin
                && [$cell yMax] > [$box yMin] - $margin && [$cell yMin] < [$box yMax] + $margin} {
            incr intruders
        }
    }
    if {$intruders} {
        fail "$intruders cells inside the $halo um halo of [$macro getName]"
    }
}
puts "check: halos of [llength [concat $srams $partitions]] macros checked"

# Pin sides
set band_top [$die yMax]
foreach partition $partitions {
    set band_top [expr {min($band_top, [[$partition getBBox] yMin])}]
}
set sides {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    if {$level eq "quadrant"} {
        set wanted bottom
    } elseif {[regexp {^(clk_core|rst_core_n|adc_|scan_)} $name]} {
        set wanted left
    } else {
        set wanted right
    }
    set side [expr {[$box yMin] == [$die yMin] ? "bottom" : [$box yMax] == [$die yMax] ? "top" : [$box xMin] == [$die xMin] ? "left" : [$box xMax] == [$die xMax] ? "right" : "other"}]
    if {$side ne $wanted} {
        fail "pin $name is on the $side edge, not $wanted"
    } elseif {$level ne "quadrant" && [$box yMax] > $band_top} {
        fail "pin $name lies above the band"
    }
    dict incr sides $side
}
puts "check: pin sides $sides"

# Scan chains, each from its scan input to its scan output on one clock
source [file join [file dirname [info script]] .. flow clock_root.tcl]
set expected 4

# Loads of a net, looking through repair buffers
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match scan_out_buffer_* [$inst getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[loads_of $output]
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Whether a net reaches a port, looking through repair buffers
proc reaches_port {net port_name} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port_name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && [reaches_port $output $port_name]} {
                return 1
            }
        }
    }
    return 0
}

set chains 0
for {set port 0} {$port < $expected} {incr port} {
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set length 0
    set clocks {}
    set finished 0
    while {$net ne "NULL" && $length < 100000 && !$finished} {
        set next NULL
        foreach iterm [loads_of $net] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set flop [$iterm getInst]
                dict set clocks [clock_root [$flop findITerm CLK]] 1
                set next [[$flop findITerm Q] getNet]
                incr length
            } elseif {[[$iterm getInst] getName] eq "scan_out_buffer_$port"} {
                set output [[[$iterm getInst] findITerm X] getNet]
                set finished [expr {$output ne "NULL" && [reaches_port $output "scan_out\[$port\]"]}]
            }
        }
        set net $next
    }
    if {!$finished || $length == 0} {
        fail "chain $port does not reach scan_out\[$port\]"
    } elseif {[dict size $clocks] != 1} {
        fail "chain $port mixes the clocks [dict keys $clocks]"
    } else {
        incr chains
        puts "check: chain $port, $length flops on [dict keys $clocks]"
    }
}
if {$chains != $expected} {
    fail "$chains scan chains, not $expected"
}

# Routing layers of the flow's settings and of the supply pins
set signal_top [lindex [split $::env(SIGNAL_LAYERS) -] end]
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            dict set supply_layers [[$box getTechLayer] getName] 1
        }
    }
}
set wanted [expr {$level eq "quadrant" ? {Metal5 TopMetal1} : {TopMetal2 TopMetal2}}]
if {$signal_top ne [lindex $wanted 0]} {
    fail "signals route up to $signal_top, not [lindex $wanted 0]"
}
if {[dict keys $supply_layers] ne [list [lindex $wanted 1]]} {
    fail "supply pins on [dict keys $supply_layers], not [lindex $wanted 1]"
}
puts "check: signals up to $signal_top, supply pins on [dict keys $supply_layers]"

if {[llength $failures]} {
    puts "check: [llength $failures] failures"
    exit 1
}
puts "check: passed"
