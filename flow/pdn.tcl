# Power grid

source [file join [file dirname [info script]] load.tcl]

# Supply connections, the SRAMs' array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "quadrant"} {
    # Rails on Metal1, straps and supply pins on TopMetal1
    define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
    add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
    add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
    add_pdn_connect -grid core -layers {Metal1 TopMetal1}
} else {
    # Rails on Metal1, straps on TopMetal1 in the band and TopMetal2 across
    # the whole die, supply pins on TopMetal2
    define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
    add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
    add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
    add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 50.4 -offset 12.6
    add_pdn_connect -grid core -layers {Metal1 TopMetal1}
    add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

    # Join the partitions' TopMetal1 pins from the TopMetal2 straps above
    define_pdn_grid -name partition -macro -cells {^quadrant$} -grid_over_boundary
    add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
}

# The SRAMs' supply pins run upright on Metal4, so cross them with Metal5
# straps and join those to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {^RM_IHPSG13_.*} -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $level_dir/pdn.odb
