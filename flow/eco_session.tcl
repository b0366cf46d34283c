# ECO session: the routed database, its extracted parasitics and both modes' constraints
# Sourced by the timing ECO's mend round (flow/eco_mend.tcl). ECO_SOURCE_DB and ECO_SPEF
# name the database and its parasitics.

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

# Read the extracted parasitics at each scene
# ASAP7 has one set of extraction rules, so every corner reads the same file. The
# parasitics go in ahead of the constraints, because the port budgets take their
# reference register from the clock arrivals, as sign-off does on the extracted design.
foreach scene $scenes {
    log_cmd read_spef -corner $scene $::env(ECO_SPEF)
}

# Read the constraints of each mode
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
# low in the functional mode and times it in shift at the scan budget of 5 ns, so its
# setup check at the functional period to 14,000 scan pins is a flow artifact. Its
# hold check stays, and the shift mode keeps its own setup check.
set_false_path -setup -from [get_ports scan_en]

# Read the extracted parasitics at each scene again
# A load that the constraints set after read_spef is timed wrongly until the
# parasitics are read again.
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


# Take a buffer out that insert_buffer put in front of one load pin
proc undo_buffer { buffer load_iterm } {
    set in_net [[$buffer findITerm A] getNet]
    set out_net [$load_iterm getNet]
    $load_iterm disconnect
    [$buffer findITerm A] disconnect
    $load_iterm connect $in_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
}

# Give each hold miss left in a mode a hold buffer on its load pin, while its setup
# slack allows the buffer's delay
set ::hold_refused [dict create]
proc mend_hold { mode margin args } {
    use_mode $mode
    set mended 0
    for {set round 1} {$round <= 6} {incr round} {
        set pins [dict create]
        foreach scene $::scenes {
            if {![string match ${mode}_* $scene]} {
                continue
            }
            foreach path [find_timing_paths -path_delay min -slack_max $margin -scenes $scene \
                              -group_path_count 200 -endpoint_path_count 1 {*}$args] {
                dict set pins [get_full_name [get_property $path endpoint]] 1
            }
        }
        if {[dict size $pins] == 0} {
            break
        }
        foreach name [dict keys $pins] {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                puts "ECO hold mend: $name is a port, left to the report"
                continue
            }
            use_mode func
            set setup_slack [get_property $pin slack_max]
            use_mode $mode
            if {$setup_slack < 40.0} {
                puts [format "ECO hold mend: %s left, setup slack %.1f ps" $name $setup_slack]
                continue
            }
            if {[dict exists $::hold_refused $name]} {
                continue
            }
            incr ::eco_serial
            insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list $pin] \
                -buffer_name eco_hold_$::eco_serial -net_name eco_hold_net_$::eco_serial
            # A hold buffer costs about 110 ps at SS, more than the guard above: a
            # buffer that leaves the pin's setup slack under the setup margin goes
            # again (run r20's first session lost 22 ps of setup to three of them)
            use_mode func
            set setup_after [get_property $pin slack_max]
            use_mode $mode
            if {$setup_after < $::env(ECO_SETUP_MARGIN)} {
                set load_iterm [sta::sta_to_db_pin $pin]
                set buffer [[[$load_iterm getNet] getFirstOutput] getInst]
                undo_buffer $buffer $load_iterm
                dict set ::hold_refused $name 1
                puts [format "ECO hold mend: %s buffer taken out again, setup slack %.1f ps with it" $name $setup_after]
                continue
            }
            incr mended
        }
    }
    use_mode func
    puts "ECO hold mend in mode $mode at $margin ps: $mended buffers"
}

# Legalize the edits, fill, unroute every changed net, route the edits globally and
# write the database, its guides and constraints as RESULTS_DIR/STEM
proc eco_finish { cells_before nets_before stem } {
    set block [ord::get_db_block]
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

    # Write the edited database and its guides for the detailed route
    # The route runs in a session of its own, because this one holds four scenes of
    # extracted parasitics, and with them the route needed 45 GB.
    orfs_write_db $::env(RESULTS_DIR)/$stem.odb
    write_guides $::env(RESULTS_DIR)/$stem.guide
    orfs_write_sdc $::env(RESULTS_DIR)/$stem.sdc
    puts [format "ECO %s finished in %.1f min" $stem [expr {([clock seconds] - $::eco_start) / 60.0}]]
}

# The drive strengths of a clock buffer's or clock gate's family, weakest first
proc drive_ladder { master } {
    set ladders {
        BUF {x2 x3 x4f x5 x6f x8 x10 x12f x16f x24}
        ICG {x1 x2 x3 x4 x5}
    }
    if {![regexp {^(BUF|ICG)(x[0-9p]+f?)(_ASAP7_75t_\w+)$} $master -> family size suffix]} {
        return {}
    }
    set sizes {}
    foreach candidate [dict get $ladders $family] {
        set cell [get_lib_cells -quiet ${family}${candidate}${suffix}]
        if {$cell ne ""} {
            lappend sizes [get_name [lindex $cell 0]]
        }
    }
    return $sizes
}

# The flip-flops' mean clock arrival, latest and earliest, and a macro clock pin's
# offsets from it with its slew
proc flop_clock_means {} {
    set late {}
    set early {}
    foreach pin [all_registers -clock_pins] {
        if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            lappend late [get_property $pin arrival_max_rise]
            lappend early [get_property $pin arrival_min_rise]
        }
    }
    return [list [expr {[tcl::mathop::+ 0.0 {*}$late] / [llength $late]}] \
                [expr {[tcl::mathop::+ 0.0 {*}$early] / [llength $early]}]]
}
proc macro_clock_offset { pin means } {
    lassign $means late_mean early_mean
    return [list [expr {[get_property $pin arrival_max_rise] - $late_mean}] \
                [expr {[get_property $pin arrival_min_rise] - $early_mean}] \
                [get_property $pin slew_max]]
}
