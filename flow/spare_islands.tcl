# Spare islands in a new layout

# Plan the islands on the global placement
set spare_input $level_dir/spare_input.def
set spare_plan $level_dir/spares.plan
write_def $spare_input
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set spare_lefs [list $platform_lef/sg13g2_tech.lef $platform_lef/sg13g2_stdcell.lef]
foreach macro $::env(SRAM_MACROS) {
    lappend spare_lefs $kit/sg13g2_sram/lef/$macro.lef
}
if {$level eq "phasemeter"} {
    lappend spare_lefs $::env(QUADRANT_VIEW_LEF)
}
set lattice_log $level_dir/spare_lattice.log
if {[catch {exec $::env(PYTHON_EXE) [file join [file dirname [info script]] spare_lattice.py] \
        $level $spare_input $spare_plan {*}$spare_lefs > $lattice_log 2>@1} message]} {
    error "place: the spare plan failed: $message (see $lattice_log)"
}
puts [exec grep "^spare_lattice: $level " $lattice_log]

# Make the cells at the plan's sites and the tie nets
set db [ord::get_db]
set spare_cells {}
set spare_names {}
set spare_sites {}
set spare_ties {}
set spare_tie_pins {}
set spare_islands 0
set channel [open $spare_plan]
while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        island {
            incr spare_islands
        }
        cell {
            lassign $words - name master_name x y orient
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "place: no master $master_name for $name"
            }
            if {[$block findInst $name] ne "NULL"} {
                error "place: $name exists already"
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
            $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $inst setPlacementStatus PLACED
            lappend spare_cells $inst
            lappend spare_names $name
            dict set spare_sites $name [$inst getLocation]
        }
        tie {
            set net_name [lindex $words 1]
            set driver [$block findInst [lindex $words 2]]
            if {$driver eq "NULL" || [$driver findITerm [lindex $words 3]] eq "NULL"} {
                error "place: tie $net_name has no driver [lindex $words 2]/[lindex $words 3]"
            }
            if {[$block findNet $net_name] ne "NULL"} {
                error "place: net $net_name exists already"
            }
            set net [odb::dbNet_create $block $net_name]
            [$driver findITerm [lindex $words 3]] connect $net
            foreach {load pin} [lrange $words 4 end] {
                set inst [$block findInst $load]
                if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                    error "place: tie $net_name names $load/$pin, which is not made"
                }
                [$inst findITerm $pin] connect $net
            }
            lappend spare_ties $net
            dict set spare_tie_pins $net_name [llength [$net getITerms]]
        }
    }
}
close $channel
if {!$spare_islands || ![llength $spare_cells]} {
    error "place: $spare_plan has no islands"
}

# Check that every spare input is tied
set open_inputs 0
foreach inst $spare_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            puts "place: open spare input [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_inputs
        }
    }
}
if {$open_inputs} {
    error "place: $open_inputs spare inputs are not tied"
}

# Keep repair off the spares and their ties. A dont_touch flop stops the
# clock tree builder, so the flops stay free and keep out of the tree by
# their tied clock pins alone.
foreach inst $spare_cells {
    if {[string match spare_*_flop_* [$inst getName]]} continue
    set_dont_touch [$inst getName]
}
foreach net $spare_ties {
    $net setDoNotTouch 1
}
puts "place: $spare_islands spare islands, [llength $spare_cells] cells, [llength $spare_ties] tie nets"
