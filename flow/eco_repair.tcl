# Timing ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set eco_start [clock seconds]

# Read the finished database
log_cmd read_db $::env(ECO_SOURCE_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1

# Define a scene for each mode and corner
# Every scene must exist before the layer parasitics are set, because the estimator
# keeps them by scene and stops on a scene defined later. set_mode only creates a
# mode here, so the command mode is changed with sta::set_cmd_scene.
set scenes {}
foreach mode {func shift} {
    set_mode $mode
    foreach corner $::env(CORNERS) {
        define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
        lappend scenes ${mode}_$corner
    }
}
source $::env(LAYER_PARASITICS_FILE)

# Read the constraints of each mode
# They go in ahead of the parasitics, because a load set after read_spef is timed
# wrongly until the parasitics are read again.
proc use_mode { mode } {
    sta::set_cmd_scene [sta::find_scene ${mode}_[lindex $::env(CORNERS) 0]]
}
use_mode shift
source $::env(ECO_SHIFT_SDC_FILE)

# Start the port helper's record afresh for the functional mode
# The helper refuses a second input delay with a reference pin on a port, to avoid an
# OpenSTA crash on a replaced delay. Its record covers the session, not one mode,
# while each mode here keeps its delays apart.
set ::clock_arrival::referenced {}
use_mode func
source $::env(TREE_SDC_FILE)

# Drop the setup check from scan_en, as after the tree
# The flow leaves scan_en free so that shift paths get hold repair. Sign-off holds it
# by case analysis in both modes, so its setup check to 14,000 scan pins is a flow
# artifact. Its hold check stays.
set_false_path -setup -from [get_ports scan_en]

# Read the extracted parasitics at each scene
# ASAP7 has one set of extraction rules, so every corner reads the same file.
foreach scene $scenes {
    log_cmd read_spef -corner $scene $::env(ECO_SPEF)
}

# Print slack and slew violations by scene
proc report_eco_figures { stage } {
    foreach scene $::scenes {
        set setup_worst [sta::worst_slack -max -scene $scene]
        set setup_total [sta::total_negative_slack -max -scene $scene]
        set hold_worst [sta::worst_slack -min -scene $scene]
        set hold_total [sta::total_negative_slack -min -scene $scene]
        utl::redirectStringBegin
        report_check_types -max_slew -violators -scenes $scene
        set text [utl::redirectStringEnd]
        set slew_pins [dict create]
        set slew_worst 0.0
        foreach line [split $text \n] {
            if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> pin limit slew]} {
                dict set slew_pins $pin 1
                set slew_worst [expr {max($slew_worst, $slew)}]
            }
        }
        puts [format "%s %s: setup worst %.1f ps total %.1f ps, hold worst %.1f ps total %.1f ps, slew %d pins worst %.1f ps" \
            $stage $scene $setup_worst $setup_total $hold_worst $hold_total \
            [dict size $slew_pins] $slew_worst]
    }
}

# Snapshot the netlist and placement
proc net_pins { net } {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
proc snapshot { block } {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [net_pins $net]
        }
    }
    return [list $cells $nets]
}

report_eco_figures "eco before"
lassign [snapshot $block] cells_before nets_before

# Open the routed design for edits
log_cmd remove_fillers
log_cmd global_route -start_incremental

# Repair slew and capacitance, then setup in the functional mode
# The edited nets have no parasitics until they are routed again (EST-0027), so the
# figures after repair are optimistic on them.
log_cmd repair_design -verbose
repair_timing_helper -setup -max_buffer_percent 10
report_eco_figures "eco after setup"

# Repair hold in each mode
# Shift opens every clock gate, and OpenSTA passes no clock through a gate whose
# enable is held high, so the gated registers' scan paths are repaired in the
# functional mode, which times them with scan_en free.
repair_timing_helper -hold -max_buffer_percent 10
use_mode shift
repair_timing_helper -hold -max_buffer_percent 10
use_mode func
report_eco_figures "eco after hold"

# Legalize only new and resized cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
log_cmd detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
unset locked

# Fill the rows again before routing
# The decap fillers carry M1, so they go in ahead of the router, as in the flow.
log_cmd filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Count added, removed, resized and moved cells
set added 0
set resized 0
set moved_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} {
        continue
    }
    if {![dict exists $cells_before $name]} {
        incr added
        dict set moved_cells $name 1
        continue
    }
    lassign [dict get $cells_before $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
        dict set moved_cells $name 1
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        dict set moved_cells $name 1
    }
}
set removed 0
dict for {name entry} $cells_before {
    if {![string match FILLER_* $name] && [$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "ECO cells: $added added, $resized resized, $removed removed, [dict size $moved_cells] new, resized or moved"

# Unroute every net whose pins changed or moved
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved_cells [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {$touched} {
        lappend rerouted $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "ECO nets: [llength $rerouted] unrouted for rerouting"

# Route the edited nets globally and report on their estimates
log_cmd global_route -end_incremental
log_cmd estimate_parasitics -global_routing
report_eco_figures "eco global route"

# Route in detail
# DRT-1231 (a pin without an access point) can stop an ECO route on nets that were
# not edited. Their wires are destroyed too and the route is run again.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set route_log $::env(LOG_DIR)/6_0_eco_detailed_route.log
set route_start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
    utl::teeFileBegin $route_log
    set failed [catch {detailed_route {*}$route_args} message]
    utl::teeFileEnd
    if {!$failed} {
        break
    }
    set stream [open $route_log]
    set lines [split [read $stream] \n]
    close $stream
    set blocked [dict create]
    foreach line [lsearch -all -inline $lines {*DRT-1231*}] {
        foreach word [regexp -all -inline {[^\s,;:()]+} $line] {
            set net [$block findNet $word]
            if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && [set iterm [$inst findITerm $pin_name]] ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set blocked [$net getName] $net
            }
        }
    }
    if {$attempt >= 3 || [dict size $blocked] == 0} {
        error "detailed route failed on attempt $attempt: $message"
    }
    puts "ECO detailed route attempt $attempt stopped on DRT-1231, unrouting [dict size $blocked] nets"
    dict for {name net} $blocked {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
close $status
set report [open $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts [format "ECO detailed route: %.1f min, %d attempts, peak memory %.1f GB, %d violations" \
    [expr {([clock seconds] - $route_start) / 60.0}] $attempt [expr {$peak_kb / 1048576.0}] $violations]
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} {
    error "ECO left unrouted nets"
}

# Connect supplies and write the repaired database
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts [format "ECO finished in %.1f min" [expr {([clock seconds] - $eco_start) / 60.0}]]
