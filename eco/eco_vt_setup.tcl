# Byte-lane mask ECO, threshold voltage round on its routed database
#
# The ECO's route from the guides moves the wires of every net, and its extraction is
# the first reading of the new logic with routed wires. Setup paths that end short of
# ECO_VT_SETUP_MARGIN (ps) at a functional scene get faster threshold voltages of the
# same cells on the data path (RVT to LVT, LVT to SLVT), whose pins and outline are the
# same, so that no wire changes and the round needs no route. Each swap is kept only
# where the endpoint gains at least 0.5 ps and no scene's worst setup or hold slack
# falls below the lower of its value before the swap and 0. The launching and capturing
# registers keep their cells, since the register's clock-to-output and hold at the
# capturing side are the register tree's. The database is written as ECO_VT_OUT, and
# the frozen block's own threshold voltage round (flow/eco_vt_hold.tcl) then mends the
# hold misses on it.

source [file join [file dirname [info script]] .. flow eco_session.tcl]
set_dont_use $::env(DONT_USE_CELLS)
report_eco_figures "vt setup before"
lassign [snapshot $block] cells_before nets_before

source [file join [file dirname [info script]] .. flow vt_swap.tcl]
set faster_order {_75t_R _75t_L _75t_L _75t_SL}

proc is_state { inst } {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {DFF|SDF|ICG|DLL} [$master getName]]}]
}

proc vt_scene_worst {} {
    lmap scene $::scenes {
        list [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]
    }
}

# Swap a cell and keep it only if the endpoint's setup slack gains and no scene's worst
# setup or hold slack falls
proc try_swap { name master other pin property value } {
    set before [vt_scene_worst]
    replace_cell $name [$other getName]
    set after [vt_scene_worst]
    set gained [get_property [get_pins $pin] $property]
    # Slack must rise by 0.5 ps; a slew must fall by as much
    set keep [expr {[string match slack_* $property] ? $gained > $value + 0.5 : $gained < $value - 0.5}]
    foreach pair_before $before pair_after $after {
        foreach value_before $pair_before value_after $pair_after {
            if {$value_after < min($value_before, 0.0) - 0.05} {
                set keep 0
            }
        }
    }
    if {!$keep} {
        replace_cell $name [$master getName]
        return ""
    }
    return $gained
}

# The data path cells of each setup path short of the margin in a scene, as a list of
# endpoint and cell names. A path end lives only until the next search or edit, so its
# pins are read here at once; with propagated clocks a path's pins begin in the clock
# tree, so only the pins after the startpoint count.
proc short_paths { delay scene margin } {
    set found {}
    foreach path [find_timing_paths -path_delay $delay -slack_max $margin -scenes $scene \
                      -group_path_count 300 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        set pins [[$path path] pins]
        set names [lmap pin $pins {get_full_name $pin}]
        # The path's pins can come from the endpoint back to the clock source
        if {[lsearch -exact $names $endpoint] < [lsearch -exact $names $start]} {
            set pins [lreverse $pins]
            set names [lreverse $names]
        }
        set first [lsearch -exact $names $start]
        if {$first < 0} {
            error "ECO vt setup: no startpoint $start on the path to $endpoint"
        }
        set cells {}
        foreach pin [lrange $pins [expr {$first + 1}] end] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![is_state $inst] && [[$iterm getNet] getSigType] ne "CLOCK"} {
                lappend cells [$inst getName]
            }
        }
        lappend found [list $endpoint $cells [llength [get_ports -quiet $start]]]
    }
    return $found
}

# Swap the cells on the paths of one mode short of a margin, round by round, to the next
# threshold voltage in the order given, and return the swaps and the cells tried
# With capture set, the capturing register is tried after the path's cells; with
# from_port set, only paths that start at an input port count. Each trial times every
# scene again, so at most max_trials cells are tried.
# With ECO_VT_RETRY at 1 (the byte-lane mask ECO's round), a cell is tried once for each
# endpoint and each of its threshold voltages instead of once in the whole round: in run
# e18v a cell that one endpoint had not gained from was never tried for another, and a
# cell made faster never took the next faster voltage, so the round stopped with two
# clock gate enables at -3.6 and -3.4 ps at SS and RVT cells still on their paths. The
# frozen block's round two (variant mend2) leaves it at 0, the search that r37 was
# signed with.
set ::vt_retry [expr {[info exists ::env(ECO_VT_RETRY)] && $::env(ECO_VT_RETRY)}]
proc swap_paths { mode delay margin order from_port capture max_trials label } {
    global block
    set property [expr {$delay eq "max" ? "slack_max" : "slack_min"}]
    set swaps 0
    set tried [dict create]
    for {set round 1} {$round <= 4} {incr round} {
        set paths {}
        foreach scene $::scenes {
            if {![string match ${mode}_* $scene]} {
                continue
            }
            foreach entry [short_paths $delay $scene $margin] {
                if {!$from_port || [lindex $entry 2]} {
                    lappend paths $entry
                }
            }
        }
        if {[llength $paths] == 0} {
            break
        }
        puts "$label: $mode round $round, [llength $paths] paths short of $margin ps"
        set swaps_before $swaps
        foreach entry $paths {
            lassign $entry endpoint cells
            if {$capture} {
                lappend cells [[[sta::sta_to_db_pin [get_pins $endpoint]] getInst] getName]
            }
            foreach name $cells {
                set inst [$block findInst $name]
                set master [$inst getMaster]
                set trial $name
                if {$::vt_retry} {
                    set trial [list $endpoint $name [$master getName]]
                }
                if {[dict exists $tried $trial] || [dict size $tried] >= $max_trials} {
                    continue
                }
                set slack [get_property [get_pins $endpoint] $property]
                if {$slack >= $margin} {
                    break
                }
                dict set tried $trial 1
                set other [other_vt $master $order]
                if {$other eq "NULL"} {
                    continue
                }
                set gained [try_swap $name $master $other $endpoint $property $slack]
                if {$gained ne ""} {
                    incr swaps
                    puts [format "%s: %s %s -> %s, %s %.1f -> %.1f ps" \
                        $label $name [$master getName] [$other getName] $endpoint $slack $gained]
                }
            }
        }
        if {$swaps == $swaps_before} {
            break
        }
    }
    return [list $swaps [dict size $tried]]
}

# Setup: faster cells on the data paths of the functional mode, the capturing register's
# own setup time included, since it falls at a faster threshold voltage too
set setup_margin $::env(ECO_VT_SETUP_MARGIN)
use_mode func
lassign [swap_paths func max $setup_margin $::faster_order 0 1 600 "ECO vt setup"] setup_swaps setup_tried
puts "ECO vt setup: $setup_swaps cells at a faster threshold voltage, $setup_tried tried"

# Setup with no faster cell left: a later capturing clock
# In run e14 the path from ctl_in_valid to the ECO's new register _154540_ read -0.95 ps
# at SS in sign-off eco4 with every data path cell and the register at SLVT. The new
# register hangs on a leaf of the free register tree, which clocks 84 ps ahead of the
# port budget's reference register behind a stream gate. The leaf buffer that clocks the
# capturing register of each path still short of the margin takes the next slower
# threshold voltage, under the same rule as every swap: the endpoint gains at least
# 0.5 ps, and no scene's worst setup or hold slack falls, which also guards the paths
# that the leaf's other registers launch.
set slower_order {_75t_SL _75t_L _75t_L _75t_R}

# Give the leaf buffer that clocks the capturing register of each path short of the
# margin in the scenes matched the next threshold voltage in the order given, each leaf
# once; with from_port set, only paths that start at an input port count. Returns the
# swaps kept.
proc swap_leaves { delay scene_pattern margin order from_port label } {
    set property [expr {$delay eq "max" ? "slack_max" : "slack_min"}]
    set swaps 0
    set tried [dict create]
    foreach scene $::scenes {
        if {![string match $scene_pattern $scene]} {
            continue
        }
        foreach entry [short_paths $delay $scene $margin] {
            lassign $entry endpoint cells port_start
            if {$from_port && !$port_start} {
                continue
            }
            set capture [[sta::sta_to_db_pin [get_pins $endpoint]] getInst]
            set clock_pin [$capture findITerm CLK]
            if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
                continue
            }
            set clock_net [$clock_pin getNet]
            set driver [$clock_net getFirstOutput]
            if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            set name [[$driver getInst] getName]
            if {[dict exists $tried $name]} {
                continue
            }
            dict set tried $name 1
            set master [[$driver getInst] getMaster]
            set other [other_vt $master $order]
            if {$other eq "NULL"} {
                continue
            }
            set slack [get_property [get_pins $endpoint] $property]
            set gained [try_swap $name $master $other $endpoint $property $slack]
            if {$gained ne ""} {
                incr swaps
                puts [format "%s: %s %s -> %s, %s %.1f -> %.1f ps" \
                    $label $name [$master getName] [$other getName] $endpoint $slack $gained]
            } else {
                puts [format "%s: %s to %s not kept (%s at %.1f ps)" \
                    $label $name [$other getName] $endpoint $slack]
            }
        }
    }
    return $swaps
}
set leaf_swaps [swap_leaves max func_* $setup_margin $slower_order 0 "ECO vt setup leaf"]
puts "ECO vt setup leaf: $leaf_swaps clock leaf buffers at a slower threshold voltage"

use_mode func
# Hold from a port: slower cells on the data path of each hold miss under the margin
# whose startpoint is an input port, where no launching register can be slowed. In run
# e13 the ECO's clock gates and leaves moved the register tree's arrivals, and the
# control link's input paths into in_beat missed hold by up to 8.5 ps at SS.
set hold_margin $::env(ECO_VT_HOLD_MARGIN)
set hold_swaps 0
foreach mode {func shift} {
    use_mode $mode
    lassign [swap_paths $mode min $hold_margin $::slower_order 1 0 1000000 "ECO vt port hold"] swaps tried_count
    incr hold_swaps $swaps
}
use_mode func
puts "ECO vt port hold: $hold_swaps cells at a slower threshold voltage"

# Hold from a port with no slower cell left on the data path: an earlier capturing clock
# With ECO_VT_HOLD_LEAF at 1 (the byte-lane mask ECO's round), the leaf buffer that
# clocks the capturing register of each such path still short of the margin takes the
# next faster threshold voltage, under the same rule as every swap. In run e18v sign-off
# eco8 read -1.7 ps of hold at SS from ctl_in_data[4] into u_control.in_beat[4], whose
# only data path cell, the RVT wire13385, has no slower voltage; a faster leaf
# (clkbuf_port_delay_134 at SLVT) clocked it 3.9 ps earlier, with the worst setup at SS
# and the worst hold at FF unchanged (a probe on eco8's extraction). The frozen block's round two
# leaves it at 0.
set hold_leaf_swaps 0
if {[info exists ::env(ECO_VT_HOLD_LEAF)] && $::env(ECO_VT_HOLD_LEAF)} {
    foreach mode {func shift} {
        use_mode $mode
        incr hold_leaf_swaps [swap_leaves min ${mode}_* $hold_margin $::faster_order 1 "ECO vt port hold leaf"]
    }
    use_mode func
}
puts "ECO vt port hold leaf: $hold_leaf_swaps clock leaf buffers at a faster threshold voltage"

# Slew: the driver of each pin over the limit takes the faster threshold voltage, which
# drives its wire with a steeper edge (run e13: 36 pins over 320 ps at SS on the flow's
# extraction)
# The pin's slew property is the worst over every scene, so each driver is judged at its
# worst pin over the functional scenes. With the slow scene alone (run e14), the SLVT
# driver of the worst net read 324.2 to 315.5 ps there, but the property read 333.8 ps
# at the fast scene, so the swap was not kept.
set slew_swaps 0
set drivers [dict create]
foreach scene $::scenes {
    if {![string match func_* $scene]} {
        continue
    }
    utl::redirectStringBegin
    report_check_types -max_slew -violators -scenes $scene
    set text [utl::redirectStringEnd]
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name limit value slack]} {
            # Each driver is judged at its worst load pin: in run e14 the entry kept the
            # last pin listed, the least over the limit
            foreach driver_pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"] {
                set driver [get_full_name [get_cells -of_objects $driver_pin]]
                if {![dict exists $drivers $driver] || $value > [lindex [dict get $drivers $driver] 1]} {
                    dict set drivers $driver [list $name $value]
                }
            }
        }
    }
}
dict for {name entry} $drivers {
    lassign $entry pin value
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set master [$inst getMaster]
    set faster [other_vt $master $::faster_order]
    if {$faster eq "NULL"} {
        puts "ECO vt slew: $name ([$master getName]) has no faster threshold voltage; $pin at $value ps"
        continue
    }
    set lowered [try_swap $name $master $faster $pin slew_max $value]
    if {$lowered ne ""} {
        incr slew_swaps
        puts [format "ECO vt slew: %s %s -> %s, %s %.1f -> %.1f ps" $name [$master getName] [$faster getName] $pin $value $lowered]
    } else {
        puts "ECO vt slew: $name to [$faster getName] not kept ($pin at $value ps)"
    }
}
puts "ECO vt slew: $slew_swaps drivers at a faster threshold voltage"
report_eco_figures "vt setup after"

# No net may have changed, so that every wire stays as routed
lassign [snapshot $block] cells_after nets_after
if {$nets_after ne $nets_before} {
    error "ECO vt setup: the nets changed, so the wires no longer match"
}
set moved 0
foreach name [dict keys $cells_before] {
    if {[lrange [dict get $cells_before $name] 1 2] ne [lrange [dict get $cells_after $name] 1 2]} {
        incr moved
    }
}
if {$moved || [dict size $cells_after] != [dict size $cells_before]} {
    error "ECO vt setup: $moved cells moved, or cells were added or removed"
}
# List every cell whose master changed, for the sign-off file's frozen exceptions
set listing [open $::env(ECO_VT_LIST) w]
foreach name [lsort [dict keys $cells_before]] {
    set master_before [lindex [dict get $cells_before $name] 0]
    set master_after [lindex [dict get $cells_after $name] 0]
    if {$master_before ne $master_after} {
        puts $listing "$name $master_before $master_after"
    }
}
close $listing
write_db $::env(ECO_VT_OUT)
puts "ECO vt setup: written in [expr {[clock seconds] - $eco_start}] s"
