# Wide channel case

# Move the east partition 30 um further east, which widens the last channel
# past 40 um. The figures script must report it.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

set partition [$block findInst u_quadrant3]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x + round(30 * [$block getDefUnits])}] $y
puts "bad case: u_quadrant3 moved 30 um east"

file mkdir $::env(LEVEL_DIR)
write_db $::env(LEVEL_DIR)/bad.odb
