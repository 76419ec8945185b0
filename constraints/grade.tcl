# Long-life grade

# Corner and role come from sign-off's mode variables, which the flow sets too.
# With neither, the slow corner is taken, where setup binds.
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set grade_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
    set grade_role [expr {[string match -nocase *slow* $::env(SIGNOFF_CORNER)] ? "slow" : "other"}]
} else {
    set grade_role slow
}

# Take the 6% end-of-life derate on top of the 5% late OCV on every cell
# delay, as a product (1.05 x 1.06). It also lengthens the late clock path
# of the slow corner's hold check, which is stricter than required and is
# kept.
if {$grade_role eq "slow"} {
    set_timing_derate -late 1.113 -cell_delay
}

# Transition limits
set_max_transition 1.0 [current_design]
set_max_transition -data_path 1.0 [all_clocks]
set_max_transition -clock_path 0.35 [all_clocks]

# Double width and spacing for clock trunks on Metal4 and Metal5, read from
# the platform's technology LEF. Only the layout tool knows routing rules, and a
# database read back already holds the rule.
if {[llength [info commands create_ndr]] && [llength [info commands ord::get_db_block]]
        && [ord::get_db_block] ne "NULL" && [[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
    set tech_lef [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lef sg13g2_tech.lef]
    set lef_channel [open $tech_lef]
    set lef_text [read $lef_channel]
    close $lef_channel

    set trunk_widths {}
    set trunk_spacings {}
    foreach layer {Metal4 Metal5} {
        regexp "\nLAYER $layer\n(.*?)\nEND $layer" $lef_text -> body
        regexp {\n\s*WIDTH\s+([0-9.]+)\s*;} $body -> width
        # The minimum spacing is the first entry of the parallel run length
        # table. Every quantifier stays greedy, since Tcl takes a pattern's
        # greed from its first one.
        if {![regexp {SPACINGTABLE\s+PARALLELRUNLENGTH[ 0-9.]+\n\s*WIDTH\s+[0-9.]+\s+([0-9.]+)} $body -> spacing]} {
            error "grade: no spacing table for $layer in $tech_lef"
        }
        lappend trunk_widths $layer [expr {2 * $width}]
        lappend trunk_spacings $layer [expr {2 * $spacing}]
    }
    create_ndr -name clock_trunk -width $trunk_widths -spacing $trunk_spacings
}
