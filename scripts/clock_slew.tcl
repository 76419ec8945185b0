# Clock-path slew of one mode and corner on given parasitics

set mode $::env(SLEW_MODE)
set slew_corner $::env(SLEW_CORNER)
set stem $::env(SLEW_DIR)/${mode}_$slew_corner
set ::env(STAGE_SDC) $::env(SLEW_SDC_DIR)/$::env(LEVEL).$mode.sdc

set stage_corners [list $slew_corner]
set ::clock_tree_built 1
source flow/load.tcl
read_spef $::env(SLEW_SPEF)
puts "clock-slew: $level $mode $slew_corner, $::env(STAGE_INPUT), $::env(STAGE_SDC), $::env(SLEW_SPEF)"

# The limits as the timer holds them, and the timer's own violators
write_sdc $stem.sdc
report_check_types -max_slew -violators -digits 4 > $stem.violators.rpt

# Every pin on the timer's clock network with its worst slew
set nets [sta::find_all_clk_nets]
set pins [get_pins -of_objects $nets]
set channel [open $stem.clock_pins.txt w]
foreach pin $pins {
    puts $channel "[get_full_name $pin] [get_property $pin slew_max]"
}
close $channel
puts "clock-slew-result: $mode $slew_corner [llength $nets] [llength $pins]"
