# Bad floorplan case

# Turn the code memory to MX, move one pin to the north edge and break the
# last scan chain, each of which the floorplan check must report.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match *u_code_memory* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        puts "bad case: [$inst getName] turned to MX"
    }
}

set pin [lindex [[$block findBTerm beat_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set left [$box xMin]
set right [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
set top [[$block getDieArea] yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $left [expr {$top - $height}] $right $top
puts "bad case: beat_valid moved to the north edge"

set buffer [$block findInst scan_out_buffer_3]
[$buffer findITerm A] disconnect
puts "bad case: chain 3 cut at its end"

file mkdir $::env(LEVEL_DIR)
write_db $::env(LEVEL_DIR)/bad.odb
