# Placement

source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# Timing-driven global placement at the slow corner under the grade
global_placement -timing_driven -density $::env(PLACE_DENSITY)
write_db $level_dir/global.odb

source [file join [file dirname [info script]] scan_stitch.tcl]

# Put a buffer on every switching port, so that a neighbour's wire meets
# no logic directly, and keep these buffers through later repairs
set_opt_config -keep_port_buffers 1
buffer_ports

# Buffer the inputs that buffer_ports passes over, such as a reset that
# drives its synchronizer and a bypass mux. Clocks and the scan controls,
# which are held by case analysis, stay as they are.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    if {$name in {clk_core clk_link scan_en scan_mode}} continue
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name port_buffer_$name -net_name port_net_$name
    puts "place: buffer on input $name"
}

# Spare islands of a new layout, ahead of repair and legalization
set with_spares [expr {[info exists ::env(SPARE_ISLANDS)] && $::env(SPARE_ISLANDS) eq "1"}]
if {$with_spares} {
    source [file join [file dirname [info script]] spare_islands.tcl]
}

# Electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Lock the spares where legalization left them
if {$with_spares} {
    set spare_shift 0.0
    foreach name $spare_names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "place: spare $name is gone after repair"
        }
        lassign [$inst getLocation] x y
        lassign [dict get $spare_sites $name] plan_x plan_y
        set spare_shift [expr {max($spare_shift, hypot($x - $plan_x, $y - $plan_y) / double($dbu))}]
        $inst setPlacementStatus LOCKED
    }
    puts [format "place: %d spares locked, legalization moved them up to %.2f um" [llength $spare_names] $spare_shift]
}

# Tie the new scan and repair buffers to the supplies
global_connect

set failures {}

# Every endpoint constrained, every clock reaching its registers
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}

# The spare flops' clock pins are tied low, so they are listed as unclocked.
# Their lines are dropped, and the warning too when it counts them alone.
if {$with_spares} {
    set spare_flops [llength [lsearch -all $spare_names spare_*_flop_*]]
    set listed 0
    set kept {}
    foreach line [split $setup_log \n] {
        if {[regexp {^  spare_i[0-9]+_flop_[0-9]+/CLK$} $line]} {
            incr listed
        } elseif {$line ne "Warning: There are $spare_flops unclocked register/latch pins."} {
            lappend kept $line
        }
    }
    if {$listed == $spare_flops} {
        set setup_log [join $kept \n]
    }
}
if {[regexp -line {^Warning|unconstrained|unclocked|loop} $setup_log]} {
    lappend failures "check_setup reports gaps"
}

# Spares locked, each tie net with its planned pins alone
if {$with_spares} {
    foreach name $spare_names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getPlacementStatus] ne "LOCKED"} {
            lappend failures "spare $name is not locked in place"
        }
    }
    dict for {net_name pins} $spare_tie_pins {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [llength [$net getITerms]] != $pins || [llength [$net getBTerms]]} {
            lappend failures "tie net $net_name does not hold its $pins planned pins alone"
        }
    }
}

# Macros fixed, inside the core, on the grid and apart from each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# Every supply pin on a net, and each supply net one connected grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply -error_file $level_dir/place_grid_$supply.rpt} message]} {
        lappend failures "$supply grid: $message"
    }
}

# Worst slack at the slow corner with the grade
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $level_dir/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/place_drv.rpt
puts [format "place: worst slack %.3f ns" [sta::worst_slack -max]]

write_verilog $level_dir/place.v

# Keep a failed database apart, so that make sees no placement
if {[llength $failures]} {
    write_db $level_dir/place_failed.odb
    foreach failure $failures {
        puts "place: FAIL $failure"
    }
    error "place: [llength $failures] checks failed"
}
puts "place: checks passed"

write_db $level_dir/place.odb
write_def $level_dir/place.def
