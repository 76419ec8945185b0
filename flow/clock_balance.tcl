# Clock sink balance

# Register clock pins whose routed arrival lies outside the densest window
# of the level's width move to another leaf net of the same gate and edge,
# one with room under the fanout limit and an arrival well inside the
# window. The tree builder balances on estimated wires, and the drawn trunks
# behind some gates carry up to twice the estimated capacitance, so a few
# leaves end far from the rest. Only leaf nets change, never a trunk.
proc clock_leaf_domain {net} {
    set parity 0
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            return [list [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : [$net getName]}] $parity]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
            return [list [$inst getName] $parity]
        }
        if {[string match sg13g2_inv* $master]} {
            set parity [expr {!$parity}]
        } elseif {![string match sg13g2_buf* $master]} {
            return [list [$inst getName] $parity]
        }
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq "NULL"} {
            return [list [$inst getName] $parity]
        }
        set net $input
    }
}

proc balance_clock_sinks {window reach} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set fanout_limit 8

    # Arrivals without derates, as the floorplan figures read them
    unset_timing_derate
    set touched {}
    foreach clock [all_clocks] {
        set sinks {}
        set leaves {}
        foreach pin [get_pins -quiet -of_objects [all_registers -cells -clock $clock] -filter "is_register_clock == 1"] {
            set inst [$block findInst [get_full_name [get_property $pin instance]]]
            if {[[$inst getMaster] isBlock]} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq ""} continue
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
            set net [$iterm getNet]
            lappend sinks [list $arrival $iterm $net]
            dict lappend leaves [$net getName] $arrival
        }
        if {![llength $sinks]} continue

        # Densest window
        set arrivals [lsort -real [lmap sink $sinks {lindex $sink 0}]]
        set count [llength $arrivals]
        set best 0
        set low [lindex $arrivals 0]
        set last 0
        for {set first 0} {$first < $count} {incr first} {
            set start [lindex $arrivals $first]
            while {$last < $count && [lindex $arrivals $last] <= $start + $window} {
                incr last
            }
            if {$last - $first > $best} {
                set best [expr {$last - $first}]
                set low $start
            }
        }
        set high [expr {$low + $window}]
        puts [format "clock balance: %s arrivals %.3f to %.3f ns, %d of %d in the window %.3f to %.3f ns" \
            [get_name $clock] [lindex $arrivals 0] [lindex $arrivals end] $best $count $low $high]
        if {$best == $count} continue

        # Leaf nets with their gate, edge, load count, mean arrival and driver
        set targets {}
        dict for {name net_arrivals} $leaves {
            set net [$block findNet $name]
            set mean [expr {[tcl::mathop::+ {*}$net_arrivals] / double([llength $net_arrivals])}]
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "NULL"} continue
            set driver_master [[[$driver getInst] getMaster] getName]
            if {![string match sg13g2_buf* $driver_master] && ![string match sg13g2_inv* $driver_master]} continue
            lassign [[$driver getInst] getLocation] x y
            dict set targets $name [list [clock_leaf_domain $net] [llength [$net getITerms]] $mean $x $y]
        }

        # Move each late sink to the nearest leaf of its gate and edge. An
        # early sink stays, since its leaf would only lose load and come
        # earlier still.
        set inner_low [expr {$low + 0.1 * $window}]
        set inner_high [expr {$high - 0.1 * $window}]
        set moved 0
        set stranded {}
        foreach sink [lsort -real -index 0 $sinks] {
            lassign $sink arrival iterm net
            if {$arrival <= $high} continue
            set domain [clock_leaf_domain $net]
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set choice ""
            set nearest [expr {$reach * $dbu}]
            dict for {name target} $targets {
                lassign $target target_domain loads mean x y
                if {$target_domain ne $domain || $loads > $fanout_limit || $name eq [$net getName]} continue
                if {$mean < $inner_low || $mean > $inner_high} continue
                set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set choice $name
                }
            }
            if {$choice eq ""} {
                lappend stranded [format "%s %.3f" [[$iterm getInst] getName] $arrival]
                continue
            }
            $iterm disconnect
            $iterm connect [$block findNet $choice]
            set target [dict get $targets $choice]
            dict set targets $choice [lreplace $target 1 1 [expr {[lindex $target 1] + 1}]]
            dict set touched [$net getName] 1
            dict set touched $choice 1
            incr moved
            puts [format "clock balance: %s from %s (%.3f ns) to %s (%.3f ns), %.1f um" [[$iterm getInst] getName] \
                [$net getName] $arrival $choice [lindex $target 2] [expr {$nearest / double($dbu)}]]
        }
        foreach item $stranded {
            puts "clock balance: no leaf within reach for $item"
        }

        # Load each leaf with an early sink and room with the nearest sink of
        # its gate and edge from a leaf well inside the window, which slows it
        set pulled 0
        dict for {name target} $targets {
            lassign $target domain loads mean x y
            if {$loads > $fanout_limit || [dict exists $touched $name]} continue
            if {[tcl::mathfunc::min {*}[dict get $leaves $name]] >= $low} continue
            set choice ""
            set nearest [expr {$reach * $dbu}]
            dict for {donor donor_target} $targets {
                lassign $donor_target donor_domain donor_loads
                if {$donor_domain ne $domain || $donor_loads < 3 || [dict exists $touched $donor]} continue
                if {[tcl::mathfunc::min {*}[dict get $leaves $donor]] < $low + 0.25 * $window} continue
                if {[tcl::mathfunc::max {*}[dict get $leaves $donor]] > $high} continue
                foreach iterm [[$block findNet $donor] getITerms] {
                    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
                    lassign [[$iterm getInst] getLocation] sink_x sink_y
                    set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
                    if {$distance < $nearest} {
                        set nearest $distance
                        set choice $iterm
                    }
                }
            }
            if {$choice eq ""} continue
            set donor [[$choice getNet] getName]
            $choice disconnect
            $choice connect [$block findNet $name]
            dict set touched $donor 1
            dict set touched $name 1
            incr pulled
            puts [format "clock balance: %s from %s to the early %s (%.3f ns), %.1f um" [[$choice getInst] getName] \
                $donor $name $mean [expr {$nearest / double($dbu)}]]
        }
        set early 0
        foreach sink $sinks {
            if {[lindex $sink 0] < $low} {
                incr early
            }
        }
        puts "clock balance: [get_name $clock] $moved late sinks moved, $pulled pulled into early leaves ($early early sinks), [llength $stranded] late sinks left"
    }
    puts "clock balance: [dict size $touched] leaf nets to route again"
    return [dict keys $touched]
}
