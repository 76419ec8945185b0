# Scan stitching by location

set scan_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set stripe_height 30.0

source [file join [file dirname [info script]] clock_root.tcl]

# Order flops in stripes of the core, west to east and back
proc serpentine {flops stripe_height} {
    set dbu [[ord::get_db_block] getDefUnits]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set stripe [expr {int($y / ($stripe_height * $dbu))}]
        set along [expr {$stripe % 2 ? -$x : $x}]
        lappend keyed [list $stripe $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Keep a synchronizer's first stage directly ahead of its second, so that
# no chain leaves the first stage for another flop or a port.
proc pair_synchronizers {order} {
    set members {}
    foreach inst $order {
        dict set members $inst 1
    }
    set partner {}
    foreach inst $order {
        if {![string match *stage1* [$inst getName]]} continue
        set output [[$inst findITerm Q] getNet]
        if {$output eq "NULL"} continue
        foreach load [$output getITerms] {
            set second [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && $second ne $inst && [dict exists $members $second]} {
                dict set partner $inst $second
                break
            }
        }
    }
    set seconds {}
    foreach second [dict values $partner] {
        dict set seconds $second 1
    }
    set result {}
    foreach inst $order {
        if {[dict exists $seconds $inst]} continue
        lappend result $inst
        if {[dict exists $partner $inst]} {
            lappend result [dict get $partner $inst]
        }
    }
    return $result
}

# Free a tied scan output and return its net
proc free_output {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "scan: no port $port_name"
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$tie getITerms] {
                if {[$other getNet] ne "NULL" && [$other isOutputSignal]} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }
    return $net
}

# Group the level's own flops by clock root
set domains {}
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL"} continue
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}

set chain_count 0
foreach {clock chains first_port} $::env(SCAN_CHAINS) {
    if {![dict exists $domains $clock]} {
        error "scan: no flops on $clock"
    }
    set order [pair_synchronizers [serpentine [dict get $domains $clock] $stripe_height]]
    set total [llength $order]
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port [expr {$first_port + $chain}]
        set end [expr {($chain + 1) * $total / $chains}]

        # Never end a chain on a synchronizer's first stage
        while {$end < $total && [string match *stage1* [[lindex $order [expr {$end - 1}]] getName]]} {
            incr end
        }
        set members [lrange $order $start [expr {$end - 1}]]
        set start $end

        # Scan input port to the first flop, each flop to the next
        set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
        foreach inst $members {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set output [[$inst findITerm Q] getNet]
            if {$output eq "NULL"} {
                set output [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm Q] connect $output
            }
            set previous $output
        }

        # Last flop to the scan output port through a buffer
        set port_net [free_output "scan_out\[$port\]"]
        set buffer [odb::dbInst_create $block $scan_buffer "scan_out_buffer_$port"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $port_net
        set location [[lindex $members end] getLocation]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED

        puts "scan: chain $port on $clock, [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
        incr chain_count
    }
}
puts "scan: $chain_count chains stitched"
