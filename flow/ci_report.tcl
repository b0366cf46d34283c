# CI report on the globally placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set project [file dirname [file dirname [file normalize [info script]]]]

# Read each mode's own SDC again, so that a name that matches nothing is reported
# against the committed file. List the unconstrained endpoints in the flow's view of
# the functional mode, in which scan_en is free and the shift paths are timed too.
# The shift mode's endpoints are left to signoff's early run, because its SDC is
# read into the same session on top of the functional one. It is read last, because
# its case analysis on scan_mode would stay.
puts "== section sdc func"
read_sdc $project/constraints/portofino_pex_func.sdc
puts "== section check_setup func"
check_setup -verbose
puts "== section sdc shift"
read_sdc $project/constraints/portofino_pex_shift.sdc

# List each macro with what makes it illegal: unplaced, off the manufacturing grid,
# outside the core, or overlapping another macro.
puts "== section macros"
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set faults {}
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend faults "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "off grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "outside core"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "overlaps [$other getName]"
        }
    }
    puts "macro [$inst getName] [expr {[llength $faults] ? "illegal: [join $faults {, }]" : "legal"}]"
}
puts "macros counted [llength $macros]"

# List every supply pin that is on no supply net.
puts "== section supply"
set supply_pins 0
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            incr open_pins
            puts "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
puts "supply pins $supply_pins unconnected $open_pins"
# Cells are not yet on their rows after global placement, so the grid is checked as
# at the floorplan: every shape of each supply net in one piece.
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        puts "power grid $net_name failed: $message"
    } else {
        puts "power grid $net_name connected"
    }
}

puts "== section end"
