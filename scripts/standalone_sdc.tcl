# Routed clock arrival of one mode

set mode $::env(STANDALONE_MODE)
set spef_dir $::env(STANDALONE_SPEF_DIR)
set ::env(STAGE_SDC) constraints/$::env(LEVEL).$mode.sdc

# Load the routed database at every corner of the hand-off
set stage_corners {slow typ fast}
set ::clock_tree_built 1
source flow/load.tcl

# Read the hand-off parasitics of each corner
foreach corner $corners {
    read_spef -corner $corner $spef_dir/${level}_$corner.spef
}
puts "standalone: $level $mode, grade role $::env(SIGNOFF_ROLE), parasitics from $spef_dir"

# Ask the budget helper again now that the wires are annotated. Reading the
# SDC above chose its pin before any parasitics were read.
foreach clock $::env(STANDALONE_CLOCKS) {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "standalone: $clock has no routed register to count from: $words"
    }
    set pin [lindex $words 3]
    puts "standalone-pin: $clock [get_full_name $pin]"
    foreach corner $corners {
        set mean [mean_clock_arrival $clock $corner]
        tee -variable arrival_text [list report_arrival -scene $corner -digits 4 $pin]
        if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $arrival_text -> early late]} {
            error "standalone: no rising arrival of $clock at [get_full_name $pin] at $corner"
        }
        puts [format "standalone-arrival: %s %s %.4f %.4f %.4f" $clock $corner $mean $early $late]
    }
}
