# Tall outline case

# Write CASE_DB from a floorplan database (CASE_SOURCE_DB) with its die turned on end,
# long side west. scripts/floorplan_check.tcl must fail it on the outline.
read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Swap the die's width and height
$block setDieArea [odb::new_Rect 0 0 [$die dy] [$die dx]]
puts "Set the die to [expr {[$die dy] / 1000.0}] x [expr {[$die dx] / 1000.0}] um"
write_db $::env(CASE_DB)
