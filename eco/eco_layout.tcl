# Byte-lane mask ECO layout

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    source $::env(PLATFORM_DIR)/fastroute.tcl
}
set_propagated_clock [all_clocks]
set_thread_count $::env(ECO_THREADS)
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir
set start_time [clock seconds]

proc db_name {name} {
    return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc is_state {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [string match "*DFF*" [$master getName]]
        || [string match "SDF*" [$master getName]] || [string match "ICG*" [$master getName]]}]
}

proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move the load pins to another net and return the mean of their cells' centres
proc move_loads {iterms net} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
        $iterm disconnect
        $iterm connect $net
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Lock every start cell before the router starts to follow changes, so that only the nets
# of new and reconnected cells are routed again
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
# Count the start's signal nets without wires, which the router takes in as unrouted
set start_unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr start_unrouted
    }
}
puts "eco: $start_unrouted signal nets of the start have no wire"
global_route -start_incremental

set changed_nets [dict create]
proc net_changed {net} {
    global changed_nets
    if {$net ne "NULL"} {
        dict set changed_nets [$net getName] 1
    }
}

# Note the cells that already drive nothing, so the sweep leaves them alone
set idle_before [dict create]
foreach inst [$block getInsts] {
    set out [output_iterm $inst]
    if {$out ne "NULL" && [$out getNet] ne "NULL" && [load_count [$out getNet]] == 0} {
        dict set idle_before [$inst getName] 1
    }
}

# Create the added cells with a net on each output
set new_insts {}
set new_nets [dict create]
set net_index 0
foreach {name master_name pins} $eco_added {
    set keep_name [expr {[string match "*DFF*" $master_name] || [string match "ICG*" $master_name]}]

    # New flip-flops take the SDFH twin, as scan replacement gives the block's own
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
        set master_name "SDFHx${drive}_ASAP7_75t_${flavor}"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    if {$keep_name} {
        set inst_name $name
    } else {
        set inst_name "eco_$name"
    }
    set inst [odb::dbInst_create $block $master [db_name $inst_name]]
    if {$inst eq "NULL"} {
        error "eco: cannot create $inst_name"
    }
    $inst setSourceType TIMING
    lappend new_insts $inst
    dict set new_cell $name $inst
    foreach {pin source} $pins {
        if {[lindex $source 0] eq "new" && [lindex $source 1] eq $name} {
            set net [odb::dbNet_create $block "eco_net_[incr net_index]"]
            [$inst findITerm $pin] connect $net
            dict set new_nets "$name/$pin" $net
        }
    }
}
puts "eco: created [llength $new_insts] cells"

# Find the database net of a signal of the frozen design
set tie_index 0
# An input port's net with the port's input buffer as its only load gives the buffer's
# output net instead, so that new loads never hang on the port net itself. In run e11
# the mask gates' SE pins, a reset mux and an inverter hung on the scan_en, rst_n and
# scan_mode port nets, which then ran up to 200 um from the port (424 ps of slew at SS
# at eco_tap_159/A), and the port's input load grew.
proc port_buffered_net {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] == 1} {
        set inst [[lindex $iterms 0] getInst]
        if {[string match "BUF*" [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                return $out
            }
        }
    }
    return $net
}

# A net that a port or a port's input buffer drives spans the die, so its cells give no
# place for a new cell
proc port_net {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set input [[$driver getInst] findITerm A]
    return [expr {$input ne "NULL" && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]}]
}

proc frozen_net {source} {
    global block db new_nets tie_index
    switch [lindex $source 0] {
        new {
            return [dict get $new_nets "[lindex $source 1]/[lindex $source 2]"]
        }
        const {
            set master [$db findMaster [expr {[lindex $source 1] eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
            set tie [odb::dbInst_create $block $master "eco_tie_[incr tie_index]"]
            set net [odb::dbNet_create $block "eco_tie_net_$tie_index"]
            [$tie findITerm [expr {[lindex $source 1] eq "1" ? "H" : "L"}]] connect $net
            lappend ::new_insts $tie
            return $net
        }
        frozen {
            foreach candidate [lrange $source 1 end] {
                lassign $candidate kind name pin bit
                if {$kind eq "port"} {
                    set bterm [$block findBTerm $name]
                    if {$bterm ne "NULL"} {
                        return [port_buffered_net [$bterm getNet]]
                    }
                    continue
                }
                set inst [$block findInst [db_name $name]]
                if {$inst eq "NULL"} {
                    continue
                }
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} {
                    set iterm [$inst findITerm "$pin\[$bit\]"]
                }
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    return [$iterm getNet]
                }
            }
            error "eco: no database net for $source"
        }
    }
    error "eco: cannot resolve $source"
}

# Connect the inputs of the added cells; clock pins wait for placement
set clock_pins {}
set new_loads [dict create]
foreach {name master_name pins} $eco_added {
    set inst [dict get $new_cell $name]
    foreach {pin source} $pins {
        if {[lindex $source 0] eq "new" && [lindex $source 1] eq $name} {
            continue
        }
        if {[lindex $source 0] eq "clock"} {
            lappend clock_pins $inst $pin [lindex $source 1]
            continue
        }
        set net [frozen_net $source]
        [$inst findITerm $pin] connect $net
        net_changed $net
        dict lappend new_loads [$net getName] [$inst findITerm $pin]
    }
}

# Give each start net that gains many new loads a buffer of its own for them, so that
# repair can buffer the new part of the net without touching the start cells on it
set tap_index 0
dict for {net_name iterms} $new_loads {
    if {[llength $iterms] <= 4} {
        continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] "eco_tap_[incr tap_index]"]
    set tap_net [odb::dbNet_create $block "eco_tap_net_$tap_index"]
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm Y] connect $tap_net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $tap_net
    }
    lappend new_insts $buffer
}
puts "eco: $tap_index start nets with more than four new loads got a buffer for them"

# Move the changed pins of frozen cells to their new cones
set reconnected 0
set cone_of [dict create]
foreach {name pin bit source} $eco_reconnect {
    if {$name eq "port"} {
        error "eco: output port $pin changes its driver"
    }
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the start database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm "$pin\[$bit\]"]
    }
    set net [frozen_net $source]
    net_changed [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        dict set cone_of [[$iterm getNet] getName] "$name/$pin"
    }
    $iterm disconnect
    $iterm connect $net
    net_changed $net
    incr reconnected
}
puts "eco: reconnected $reconnected pins of frozen cells"

# Sweep the frozen cells that drive nothing now, cone by cone
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach net_name [dict keys $changed_nets] {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [load_count $net] > 0 || [$net isSpecial]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] || [is_state $inst] || [dict exists $idle_before [$inst getName]]
                || [lsearch -exact $new_insts $inst] >= 0} {
                continue
            }
            set cone [expr {[dict exists $cone_of $net_name] ? [dict get $cone_of $net_name] : "unknown"}]
            lappend removed [list [$inst getName] [[$inst getMaster] getName] $cone]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    net_changed [$input getNet]
                    if {![dict exists $cone_of [[$input getNet] getName]]} {
                        dict set cone_of [[$input getNet] getName] $cone
                    }
                }
            }
            odb::dbInst_destroy $inst
            set sweeping 1
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            dict unset changed_nets $net_name
        }
    }
}
set removed_file [open $report_dir/eco_removed.txt w]
foreach item $removed {
    puts $removed_file [join $item " "]
}
close $removed_file
puts "eco: removed [llength $removed] frozen cells that drive nothing now, listed in $report_dir/eco_removed.txt"

# Put each added cell at the mean of the frozen cells it connects to, then of its neighbours
# Nets from a port or its input buffer are left out: in run e11 an inverter of scan_mode
# went to the port's input buffer at the die's corner, 200 um from its load.
set target [dict create]
foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40 || [port_net $net]} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst && [lsearch -exact $new_insts $peer] < 0} {
                lassign [centre $peer] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {[llength $xs]} {
        dict set target $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] 1]
    }
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_insts {
        if {[dict exists $target $inst] && [lindex [dict get $target $inst] 2]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer ne $inst && [dict exists $target $peer]} {
                    lappend xs [lindex [dict get $target $peer] 0]
                    lappend ys [lindex [dict get $target $peer] 1]
                }
            }
        }
        if {[llength $xs]} {
            dict set target $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] 0]
        }
    }
}

# Add a BUFx12f beside each new clock gate, as the tree has beside the others
set gate_buffers [dict create]
foreach inst $new_insts {
    if {![string match "ICG*" [[$inst getMaster] getName]]} {
        continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] "[$inst getName]_buffer"]
    set gated [[$inst findITerm GCLK] getNet]
    [$buffer findITerm A] connect $gated
    set leaf [odb::dbNet_create $block "[$gated getName]_leaf"]
    [$buffer findITerm Y] connect $leaf
    dict set gate_buffers [$inst getName] $leaf
    lappend new_insts $buffer
}

# Gather the mean of the targets by clock gate, for the gates and their buffers
set gate_sinks [dict create]
foreach {inst pin clock_source} $clock_pins {
    if {[dict exists $target $inst]} {
        lassign [dict get $target $inst] x y
        dict lappend gate_sinks [db_name $clock_source] [list $x $y]
    }
}
foreach inst $new_insts {
    set gate_name [regsub {_buffer$} [$inst getName] ""]
    if {[string match "ICG*" [[$inst getMaster] getName]] || [string match "*_buffer" [$inst getName]]} {
        if {[dict exists $gate_sinks $gate_name]} {
            set points [dict get $gate_sinks $gate_name]
            set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
            dict set target $inst [list $x $y 1]
        }
    }
}

# Report where the cells are meant to go
set missing 0
foreach inst $new_insts {
    if {![dict exists $target $inst]} {
        incr missing
        puts "eco: no place found for [$inst getName]"
    }
}
if {$missing} {
    error "eco: $missing added cells have no target"
}

# Clear fill cells in a window around each target, then place the given cells among the
# locked start cells, each padded by four sites a side
# Unpadded, the new cells packed beside the mask registers in the control region at 94%
# cell area and 1,000 pins in a 5 um square (run e08), where the start's worst has 693,
# and the detailed route stalled at about 470 violations of M2 spacing and shorts. Two
# sites left 897 pins there (run e10), four 849 (run e11).
set window_x [expr {int(4.0 * $dbu)}]
set window_y [expr {int(1.5 * $dbu)}]
set cleared_names {}

proc place_locked {insts} {
    global block dbu window_x window_y cleared_names target
    set bin [expr {5 * $dbu}]
    set fill_bins [dict create]
    foreach inst [$block getInsts] {
        if {[is_fill $inst]} {
            lassign [$inst getLocation] x y
            dict lappend fill_bins "[expr {$x / $bin}],[expr {$y / $bin}]" $inst
        }
    }
    set cleared 0
    foreach inst $insts {
        lassign [dict get $target $inst] x y
        set x [expr {int($x)}]
        set y [expr {int($y)}]
        for {set bx [expr {($x - $window_x) / $bin - 1}]} {$bx <= ($x + $window_x) / $bin} {incr bx} {
            for {set by [expr {($y - $window_y) / $bin - 1}]} {$by <= ($y + $window_y) / $bin} {incr by} {
                if {![dict exists $fill_bins "$bx,$by"]} {
                    continue
                }
                set kept {}
                foreach fill [dict get $fill_bins "$bx,$by"] {
                    set box [$fill getBBox]
                    if {[$box xMax] > $x - $window_x && [$box xMin] < $x + $window_x
                        && [$box yMax] > $y - $window_y && [$box yMin] < $y + $window_y} {
                        lappend cleared_names [$fill getName]
                        odb::dbInst_destroy $fill
                        incr cleared
                    } else {
                        lappend kept $fill
                    }
                }
                dict set fill_bins "$bx,$by" $kept
            }
        }
    }
    puts "eco: cleared $cleared fill cells around the targets"

    set core [$block getCoreArea]
    foreach inst $insts {
        lassign [dict get $target $inst] x y
        set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], int($x)))}]
        set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], int($y)))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set cells [get_cells [lmap inst $insts {db_name [$inst getName]}]]
    set_placement_padding -instances $cells -left 4 -right 4
    detailed_placement -max_displacement {60 20}
    set_placement_padding -instances $cells -left 0 -right 0
    check_placement -verbose

    # Report how far each cell went from its target
    set moved_total 0.0
    set moved_most 0.0
    foreach inst $insts {
        lassign [dict get $target $inst] tx ty
        lassign [centre $inst] x y
        set distance [expr {(abs($x - $tx) + abs($y - $ty)) / double($dbu)}]
        set moved_total [expr {$moved_total + $distance}]
        set moved_most [expr {max($moved_most, $distance)}]
    }
    puts [format "eco: placed %d cells, %.1f um from their targets on average, %.1f um at most" \
        [llength $insts] [expr {$moved_total / [llength $insts]}] $moved_most]
}

place_locked $new_insts

# Find the leaf nets below a clock net, through clock buffers but not clock gates
proc clock_leaves {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set has_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match "BUF*" $master_name] || [string match "CKINV*" $master_name]} {
                set out [output_iterm $inst]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            } elseif {[string match "*DFF*" $master_name] || [string match "SDF*" $master_name]} {
                set has_register 1
            }
        }
        if {$has_register} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver_centre {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    return {0 0}
}

# Hang the new flip-flops on the nearest leaf of their gate's branch, and feed each new
# gate from three buffer levels above the nearest register leaf of the free tree
# A frozen gate drives its registers through its output buffer and two or more tree
# levels. On the clock net of the nearest frozen gate (run e08) the mask registers were
# clocked about 100 ps ahead of the read-back registers at FF, and hold repair put 159
# buffers on the read-back paths. The gate, its buffer and the leaf buffers below it
# (added after this) stand in for the three levels left out.
set leaf_cache [dict create]
set register_leaves [clock_leaves [[$block findBTerm clk] getNet]]
proc clock_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    return [[[$driver getInst] findITerm A] getNet]
}
set clock_report [open $report_dir/eco_clock.txt w]
set gate_trunks [dict create]
foreach {inst pin clock_source} $clock_pins {
    lassign [centre $inst] x y
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
        set best ""
        set best_distance 1e18
        foreach leaf $register_leaves {
            lassign [net_driver_centre $leaf] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set net $best
        foreach level {1 2 3} {
            set net [clock_parent $net]
            if {$net eq ""} {
                error "eco: no clock net three levels above [$best getName] for [$inst getName]"
            }
        }
        dict lappend gate_trunks [$net getName] [list $inst $pin]
        puts $clock_report [format "%s CLK fed from %s, three levels above %s (%.1f um)" [$inst getName] [$net getName] \
            [$best getName] [expr {$best_distance / double($dbu)}]]
        continue
    }
    if {[dict exists $gate_buffers [db_name $clock_source]]} {
        set net [dict get $gate_buffers [db_name $clock_source]]
    } else {
        if {![dict exists $leaf_cache $clock_source]} {
            if {$clock_source eq "clk"} {
                set root [[$block findBTerm clk] getNet]
            } else {
                set root [[[$block findInst [db_name $clock_source]] findITerm GCLK] getNet]
            }
            dict set leaf_cache $clock_source [clock_leaves $root]
        }
        set net ""
        set best_distance 1e18
        foreach leaf [dict get $leaf_cache $clock_source] {
            lassign [net_driver_centre $leaf] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$distance < $best_distance} {
                set net $leaf
                set best_distance $distance
            }
        }
        if {$net eq ""} {
            error "eco: no clock leaf for [$inst getName] under $clock_source"
        }
    }
    [$inst findITerm $pin] connect $net
    net_changed $net
    puts $clock_report "[$inst getName] $pin on [$net getName]"
}

# Feed the new gates of each trunk net through a BUFx12f of its own, beside the trunk's
# driver and driven from the net above it
# With the four gates on the trunk net itself (run e13), its load went from 2 to 6 pins
# and 14.7 to 26.4 fF, so the frozen registers below it clocked later against the port
# budgets' reference register, and sign-off read -8.5 ps of hold at SS on a control
# input. The feed buffer takes the trunk driver's place in the gates' path, so the
# gates keep the depth that they had on the trunk, and the net above gains one pin
# beside its own load.
set feed_index 0
set feed_parents [dict create]
set feed_buffers {}
dict for {trunk_name gates} $gate_trunks {
    set trunk [$block findNet $trunk_name]
    set parent [clock_parent $trunk]
    if {$parent eq ""} {
        error "eco: no clock net above $trunk_name to feed the new gates from"
    }
    incr feed_index
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] "eco_clock_gate_feed_$feed_index"]
    set feed [odb::dbNet_create $block "eco_clock_gate_feed_net_$feed_index"]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $feed
    foreach gate $gates {
        lassign $gate inst pin
        [$inst findITerm $pin] connect $feed
    }
    dict set target $buffer [concat [centre [[$trunk getFirstOutput] getInst]] 1]
    lappend new_insts $buffer
    lappend feed_buffers $buffer
    net_changed $parent
    dict set feed_parents [$parent getName] 1
    net_changed $feed
    puts $clock_report [format "%s on %s feeds %d new gates on %s" [$buffer getName] [$parent getName] \
        [llength $gates] [$feed getName]]
}
close $clock_report
puts "eco: $feed_index feed buffers for the new clock gates"
if {[llength $feed_buffers]} {
    place_locked $feed_buffers
}

# Split each new gate's flip-flops among leaf buffers of at most 16 each
# With one BUFx12f for a gate's 64 mask registers (run e11), sign-off read 116.8 ps of
# clock slew at TT on 229 of their clock pins, against 60; the tree's own leaves drive
# about 16 registers each. The groups are halved at the median of their longer side.
set leaf_index 0
set leaf_buffers {}
dict for {gate_name trunk} $gate_buffers {
    set sinks {}
    foreach iterm [$trunk getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set groups [list $sinks]
    set leaves {}
    while {[llength $groups]} {
        set group [lindex $groups 0]
        set groups [lrange $groups 1 end]
        if {[llength $group] <= 16} {
            lappend leaves $group
            continue
        }
        set xs [lmap iterm $group {lindex [centre [$iterm getInst]] 0}]
        set ys [lmap iterm $group {lindex [centre [$iterm getInst]] 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set keyed [lmap iterm $group {list [lindex [centre [$iterm getInst]] $axis] $iterm}]
        set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
        set half [expr {[llength $sorted] / 2}]
        lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    if {[llength $leaves] < 2} {
        continue
    }
    foreach group $leaves {
        incr leaf_index
        set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] "eco_clock_leaf_$leaf_index"]
        set leaf [odb::dbNet_create $block "eco_clock_leaf_net_$leaf_index"]
        [$buffer findITerm A] connect $trunk
        [$buffer findITerm Y] connect $leaf
        dict set target $buffer [list {*}[move_loads $group $leaf] 1]
        lappend new_insts $buffer
        lappend leaf_buffers $buffer
        net_changed $leaf
    }
    net_changed $trunk
}
puts "eco: $leaf_index leaf buffers under the new clock gates"
if {[llength $leaf_buffers]} {
    place_locked $leaf_buffers
}

# Splice the new flip-flops into the chains
# A new flip-flop on a start leaf goes in ahead of the nearest start flip-flop of that
# leaf. The flip-flops of a new clock gate are chained among themselves by nearest
# neighbour and go in as one segment ahead of the start flip-flop nearest to the first
# of them, so that only the links at the two ends cross between clock branches. Each
# splice is made at the start flip-flop's SI pin, because the start's scan links can
# run through hold buffers. The link back into the start chain gets a buffer, so that no
# new net has a start load that the resizer would have to hold.
set scan_buffer_index 0
proc splice_before {start first last} {
    global block db new_insts scan_buffer_index
    set start_in [$start findITerm SI]
    set link [$start_in getNet]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "eco_scan_buffer_[incr scan_buffer_index]"]
    set buffer_net [odb::dbNet_create $block "eco_scan_net_$scan_buffer_index"]
    [$buffer findITerm A] connect [[$last findITerm QN] getNet]
    [$buffer findITerm Y] connect $buffer_net
    lassign [$start getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    $start_in disconnect
    $start_in connect $buffer_net
    [$first findITerm SI] connect $link
    net_changed $link
    net_changed $buffer_net
}

set scan_groups [dict create]
foreach inst $new_insts {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
        dict lappend scan_groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
}
set start_scan {}
foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]] && [lsearch -exact $new_insts $inst] < 0
        && [[$inst findITerm SI] getNet] ne "NULL"} {
        lappend start_scan $inst
    }
}
proc nearest_of {insts x y} {
    set best NULL
    set best_distance 1e18
    foreach inst $insts {
        lassign [centre $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}
set scan_report [open $report_dir/eco_scan.txt w]
set spliced 0
dict for {clock_name members} $scan_groups {
    set clock_net [$block findNet $clock_name]
    set leaf_flops {}
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {[lsearch -exact $start_scan $inst] >= 0} {
            lappend leaf_flops $inst
        }
    }
    if {[llength $leaf_flops]} {
        foreach inst $members {
            lassign [centre $inst] x y
            set start [nearest_of $leaf_flops $x $y]
            [$inst findITerm SE] connect [[$start findITerm SE] getNet]
            splice_before $start $inst $inst
            puts $scan_report "[$inst getName] ahead of [$start getName] on $clock_name"
            incr spliced
        }
        continue
    }
    lassign [centre [lindex $members 0]] x y
    set start [nearest_of $start_scan $x $y]
    set order {}
    set left $members
    lassign [centre $start] x y
    while {[llength $left]} {
        set next [nearest_of $left $x $y]
        set left [lsearch -all -inline -not -exact $left $next]
        lappend order $next
        lassign [centre $next] x y
    }
    for {set index 1} {$index < [llength $order]} {incr index} {
        set previous_out [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
        [[lindex $order $index] findITerm SI] connect $previous_out
    }
    foreach inst $order {
        [$inst findITerm SE] connect [[$start findITerm SE] getNet]
    }
    splice_before $start [lindex $order 0] [lindex $order end]
    incr spliced [llength $order]
    puts $scan_report "[llength $order] flip-flops of $clock_name ahead of [$start getName]"
}
close $scan_report
puts "eco: spliced $spliced new flip-flops into the scan chains, listed in $report_dir/eco_scan.txt"

# Give the far loads of each start net near the slew limit a BUFx12f of their own
# The route from the guides routes every start net again. In run e14 the far pins of
# net18459 (132 loads) went from 311.1 ps of slew at FF on the start's route to 336.4 ps,
# against 320, and even a BUFx24 driver left them at 324.2 ps. eco/eco_slew_watch.tcl
# lists each net with a load over a level short of the limit on the start's own route
# and extraction; here the loads over that level move to a buffer at their mean, which
# the start net drives through one pin. A net with a single load over the level is a
# two-pin wire or has one far pin, whose wire the new route cannot much lengthen, and
# is left as it is. The buffer and its net are held like start cells during repair, so
# that the buffer takes no tap of its own on the start net.
set watch [open $::env(ECO_SLEW_WATCH_LIST)]
set watch_level ""
set watch_nets [dict create]
foreach line [split [read $watch] \n] {
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    if {[regexp {^level ([0-9.]+)$} $line -> watch_level]} {
        continue
    }
    if {[regexp {^net (\S+) driver (\S+) \S+ \S+$} $line -> watch_net]} {
        dict set watch_nets $watch_net {}
        continue
    }
    if {[regexp {^load (\S+)/([^/]+) \S+ \S+ ([0-9.]+)$} $line -> inst_name mterm_name slew]} {
        if {$watch_level ne "" && $slew > $watch_level} {
            dict lappend watch_nets $watch_net [list $inst_name $mterm_name]
        }
        continue
    }
    error "eco: cannot read the slew watch line: $line"
}
close $watch
if {$watch_level eq ""} {
    error "eco: no level in $::env(ECO_SLEW_WATCH_LIST)"
}
set split_buffers {}
set split_nets {}
dict for {net_name far} $watch_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "eco: no start net $net_name from the slew watch"
    }
    set iterms {}
    foreach entry $far {
        lassign $entry inst_name mterm_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm $mterm_name]
        if {$iterm ne "NULL" && [$iterm getNet] eq $net} {
            lappend iterms $iterm
        }
    }
    if {[llength $iterms] < 2} {
        puts "eco: slew watch net $net_name keeps its [llength $iterms] far load"
        continue
    }
    set index [expr {[llength $split_buffers] + 1}]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] "eco_slew_split_$index"]
    set split [odb::dbNet_create $block "eco_slew_split_net_$index"]
    lassign [move_loads $iterms $split] x y
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split
    dict set target $buffer [list $x $y 1]
    net_changed $net
    net_changed $split
    lappend split_buffers $buffer
    lappend split_nets $split
    puts [format "eco: %s takes %d far loads of %s at (%.1f, %.1f) um" [$buffer getName] [llength $iterms] \
        $net_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "eco: [llength $split_buffers] slew watch nets split"
if {[llength $split_buffers]} {
    place_locked $split_buffers
}

# Tie every supply pin of the new cells
global_connect

# Repair the new logic with every start cell held as it is
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
set before_repair [dict create]
foreach inst [$block getInsts] {
    dict set before_repair $inst 1
    if {[lsearch -exact $new_insts $inst] < 0} {
        $inst setDoNotTouch 1
    }
}

# Hold every start net that still has a start load, and give each such net that also
# has new loads a BUFx4f of its own for them. The resizer then never buffers a held net:
# repair_design stops on RSZ-3006 at a held load, and repair_timing on ODB-0372 at a held
# net. A start net left with new loads only (an old next-state net) stays free.
# Clock nets are held as they are, since the new flip-flops hang on their leaves.
set held_nets {}
set mixed_taps 0
set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [string match "eco_*" [$net getName]]} {
        continue
    }
    set new_loads {}
    set start_loads [llength [$net getBTerms]]
    set clock 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clock 1
        }
        if {[dict exists $new_names [[$iterm getInst] getName]]} {
            lappend new_loads $iterm
        } else {
            incr start_loads
        }
    }
    if {$start_loads == 0} {
        continue
    }
    lappend held_nets $net
    # With ECO_FEED_TAP at 0, a net that feeds the new gates' feed buffers counts as a clock
    # net too: it has only buffer inputs, so no clock pin marks it, and in run e14 the rule
    # gave the feed a tap (eco_tap_70), one clock stage more than planned
    if {$clock || [llength $new_loads] == 0
        || (!$::env(ECO_FEED_TAP) && [dict exists $feed_parents [$net getName]])} {
        continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] "eco_tap_[incr tap_index]"]
    set tap_net [odb::dbNet_create $block "eco_tap_net_$tap_index"]
    lassign [move_loads $new_loads $tap_net] mx my
    # The buffer goes beside the start pin nearest the new loads, so that the start net
    # gains one pin and no long wire. Placed at the new loads' mean (run e11), it took
    # the reset synchronizer's output from 1.6 to 11.2 fF, 48 ps more clock-to-output
    # at SS, and the setup of 55 endpoints behind that register and address[9] missed.
    set best_distance 1e18
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $new_loads $iterm] >= 0} {
            continue
        }
        lassign [centre [$iterm getInst]] sx sy
        set distance [expr {abs($sx - $mx) + abs($sy - $my)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set tx $sx
            set ty $sy
        }
    }
    if {$best_distance == 1e18} {
        set tx $mx
        set ty $my
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tap_net
    $buffer setLocation [expr {int($tx)}] [expr {int($ty)}]
    $buffer setPlacementStatus PLACED
    net_changed $net
    incr mixed_taps
}
lappend held_nets {*}$split_nets
foreach net $held_nets {
    $net setDoNotTouch 1
}
puts "eco: [llength $held_nets] start nets held, $mixed_taps of them given a buffer for their new loads"
global_connect
estimate_parasitics -placement

# The slew margin is ECO_REPAIR_SLEW_MARGIN (%). At 15, a new tap net with 64 loads
# (eco_tap_net_8) read 254.3 ps on these estimates and 319.4 ps at SS once routed (run
# e15), 26% more.
repair_design -slew_margin $::env(ECO_REPAIR_SLEW_MARGIN) -cap_margin 15
repair_timing -setup -skip_last_gasp -verbose

# Free the start cells that load a net driven by a new cell
# Such a net is free, but the resizer takes no held cell as a load, so a hold miss at
# a start flip-flop behind a new cell left it nothing to buffer: run e03 stopped on
# RSZ-3009 (insert_buffer with no loads) at eco_rectify_607_/Y. Hold repair only puts
# buffers on the free net, and each freed cell keeps its place and master.
set freed 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net isSpecial] || [$net isDoNotTouch] || $driver eq "NULL"
        || ![dict exists $new_names [[$driver getInst] getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            incr freed
        }
    }
}
puts "eco: $freed start cells behind new cells freed for hold repair"
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before $inst [[$inst getMaster] getName]
}
# A hold buffer may not take a path's setup slack under 15 ps on these estimates: with
# none, run e07 put a 116 ps hold buffer after the rectify gate of a mismatch_mask input
# whose other input comes through the start's four hold buffers (setup -11.0 ps)
repair_timing -hold -setup_margin 15 -verbose
foreach inst [$block getInsts] {
    if {[dict exists $masters_before $inst]
        && [dict get $masters_before $inst] ne [[$inst getMaster] getName]
        && [lsearch -exact $new_insts $inst] < 0} {
        error "eco: hold repair changed the master of start cell [$inst getName]"
    }
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# The far loads' buffers count as added cells from here on
lappend new_insts {*}$split_buffers

# Place the repair's cells beside where the resizer put them
set repair_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $before_repair $inst]} {
        dict set target $inst [concat [centre $inst] 1]
        lappend repair_insts $inst
    }
}
puts "eco: repair added [llength $repair_insts] cells"
foreach inst $repair_insts {
    foreach iterm [$inst getITerms] {
        net_changed [$iterm getNet]
    }
}

# Place the added cells again with the repair's, since resized cells can overlap
foreach inst $new_insts {
    dict set target $inst [concat [$inst getLocation] 1]
}
lappend new_insts {*}$repair_insts
place_locked $new_insts
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_worst_slack -max
report_worst_slack -min
report_tns

# Report the worst path into each group of new or moved register pins
foreach pattern {*mismatch_mask* *response_value* *response_header* *ctl_in_ready* *byte_mask* *compare_stream*} {
    set pins [get_pins -quiet -hierarchical "$pattern/D"]
    if {[llength $pins]} {
        puts "eco: worst paths to $pattern"
        report_checks -path_delay max -to $pins -format end -group_path_count 1
        report_checks -path_delay max -to $pins -fields {fanout cap slew} -digits 1
        report_checks -path_delay min -to $pins -format end -group_path_count 1
    }
}

# List the added cells with their places, and the fill cells cleared for them
set listing [open $report_dir/eco_added.txt w]
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts $listing [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $listing
set listing [open $report_dir/eco_fill_cleared.txt w]
puts $listing [join $cleared_names "\n"]
close $listing

# Count the nets that the incremental route has to route
# The router takes the wires off every net that it was told has changed, and gives their
# tracks back as it does. A wire taken off here instead would leave its tracks blocked,
# so the changed nets are left with their wires.
set unrouted 0
set unrouted_unchanged {}
set changed_routed 0
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    set changed [dict exists $changed_nets [$net getName]]
    foreach inst_iterm [$net getITerms] {
        if {[dict exists $new_names [[$inst_iterm getInst] getName]]} {
            set changed 1
            break
        }
    }
    if {[$net getWire] ne "NULL"} {
        incr changed_routed $changed
        continue
    }
    incr unrouted
    if {!$changed} {
        lappend unrouted_unchanged [$net getName]
    }
}
puts "eco: $changed_routed changed nets still carry their start wires, $unrouted signal nets have no wire,\
    [llength $unrouted_unchanged] of them not changed by the ECO"
foreach name [lrange $unrouted_unchanged 0 9] {
    puts "  unchanged and unrouted: $name"
}
write_db $::env(ECO_RESULTS)/eco_placed.odb
set route_start [clock seconds]
global_route -end_incremental -verbose -congestion_report_file $report_dir/eco_congestion.rpt
puts "eco: incremental global route took [expr {[clock seconds] - $route_start}] s"

# Check that the router took the start wires off every changed net
set stale 0
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        incr stale
        if {$stale <= 10} {
            puts "  changed but not routed again: $name"
        }
    }
}
puts "eco: $stale changed nets kept their start wires through the incremental route"

# Give the start cells their own placement status again
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
}
write_db $::env(ECO_RESULTS)/eco_global_route.odb
write_guides $::env(ECO_RESULTS)/eco_global_route.guide
puts "eco: [llength $new_insts] cells added, [llength $removed] removed, [llength $cleared_names] fill cells cleared,\
    [expr {[clock seconds] - $start_time}] s in all"
