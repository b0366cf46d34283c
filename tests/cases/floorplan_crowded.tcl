# Crowded floorplan case

# Write CASE_DB from a floorplan database (CASE_SOURCE_DB) with unplaced buffers added
# for two points of the core, as if synthesis had grown after the outline was fixed.
# scripts/floorplan_check.tcl must fail it on starting utilization.
read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set buffer_area [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {int(ceil(0.02 * [$core dx] * [$core dy] / $buffer_area))}]

# Add the buffers
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master "crowded_buffer_$index"
}
puts "Added $count unplaced BUFx24 cells"
write_db $::env(CASE_DB)
