# Hand-off timing model

set corner $::env(HANDOFF_CORNER)
set model $::env(HANDOFF_LIB)
puts "handoff: $corner timing model from $::env(HANDOFF_DB)"

# Read the corner's libraries, the layout and its parasitics
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Constrain the routed tree
# The constraints come from a copy without set_driving_cell, because
# write_timing_model counts the clock port's driver into every arc.
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write the model
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# Make the supply ports pg_pin groups
# The model lists them as signal inputs, which a top would try to connect.
set stream [open $model]
set text [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "no nom_voltage in $model"
}
set voltages ""
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set level [expr {$type eq "POWER" ? $voltage : 0.0}]
    set pattern "\n(\\s*)pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set replacement "\n\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $pg_type;\n\\1}"
    if {![regsub $pattern $text $replacement text]} {
        error "no pin $name in $model"
    }
    append voltages "  voltage_map ($name, $level);\n"
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$voltages" text
set stream [open $model w]
puts -nonewline $stream $text
close $stream
puts "handoff: wrote $model"
