# Hand-off constraints

set constraints $::env(HANDOFF_MODE_SDC)
puts "handoff: resolving $constraints on $::env(HANDOFF_DB)"

# Read both corners, the layout and its parasitics
# The port budgets count from the register nearest the mean clock arrival, and with
# both corners loaded that register is chosen for the two at once.
define_corners slow fast
foreach lib $::env(HANDOFF_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(HANDOFF_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(HANDOFF_DB)
read_spef -corner slow $::env(HANDOFF_SLOW_SPEF)
read_spef -corner fast $::env(HANDOFF_FAST_SPEF)

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
source $constraints
set_propagated_clock [all_clocks]

# Write them back as the timer holds them
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
puts "handoff: wrote $::env(HANDOFF_SDC)"
