# Tie-net routing session

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {$::env(LEVEL) eq "phasemeter"} {
    read_lef $::env(QUADRANT_VIEW_LEF)
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer

set tie_nets {}
set channel [open $::env(SPARE_TIE_NETS)]
while {[gets $channel name] >= 0} {
    dict set tie_nets $name 1
}
close $channel

# Hold every other net's wiring as special wiring
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[dict exists $tie_nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net FIXED]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "spare_route: $held nets held as $boxes special shapes, [dict size $tie_nets] tie nets to route"

set_routing_layers -signal $::env(SIGNAL_LAYERS)
global_route -verbose
detailed_route -output_drc [file rootname $::env(SPARE_OUTPUT)]_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1
# Drop the held wiring, which is not read back, before writing the tie nets
foreach net [$block getNets] {
    if {[dict exists $tie_nets [$net getName]] || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
write_def $::env(SPARE_OUTPUT)
puts "spare_route: written $::env(SPARE_OUTPUT)"
