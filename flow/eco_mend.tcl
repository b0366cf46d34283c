# Timing ECO, mend round on the flow's routed block
#
# An edit on a routed block is timed on its extracted parasitics, and a buffer that it
# inserts splits a net into two that have none until they are routed (EST-0027). In
# run r18 the former repair round's repair_design, in a session that had not set the
# flow's dont-use list, put HB1xp67 delay cells on ten long nets as repeaters. Routed, they drove 21 fF with
# a 500 ps slew and cost the paths through them up to 123 ps. This round reads the
# routed database with its own extraction and the dont-use list, and mostly sizes
# cells, so that their wires keep their extracted parasitics:
#   1. every driver of a pin over the slew or capacitance limit is sized up (run r18
#      had five clock buffer inputs of one gated branch at 330 ps at FF), a delay
#      cell to the buffer of its threshold voltage, until its loads are within the
#      limit less ECO_MEND_SLEW_MARGIN percent,
#   1a. a register clock pin near the clock slew limit that a far leaf drives joins the
#      nearest leaf of its branch,
#   2. a shadow macro clock pin still outside the DR-11 band has its feed buffer sized,
#   2a. a pin that no feed size brings within the band has its feed taken out, where
#      ECO_MEND_FEED_BYPASS is 1,
#   3. repair_timing meets setup to ECO_SETUP_MARGIN by sizes and threshold voltages,
#      a clock gate whose enable still misses is given its best size, and then up to
#      two delay buffers (ECO_GATE_DELAY_CELL) on its clock pin,
#   4. hold slack under ECO_MEND_HOLD_MARGIN gets a hold buffer on the load pin, in every
#      scene of its mode, TT included.

source [file join [file dirname [info script]] eco_session.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set ::eco_serial 0

report_eco_figures "mend before"
lassign [snapshot $block] cells_before nets_before
log_cmd remove_fillers
log_cmd global_route -start_incremental

# Drivers of the pins over the slew or capacitance limit in any scene
proc limit_drivers {} {
    set drivers [dict create]
    foreach scene $::scenes {
        foreach check {-max_slew -max_capacitance} {
            utl::redirectStringBegin
            report_check_types $check -violators -scenes $scene
            set text [utl::redirectStringEnd]
            foreach line [split $text \n] {
                if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> name limit value slack]} {
                    continue
                }
                set pin [get_pins -quiet $name]
                if {$pin eq ""} {
                    continue
                }
                foreach driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
                    dict set drivers [get_full_name [get_cells -of_objects $driver_pin]] "$name $check $value"
                }
            }
        }
    }
    return $drivers
}

# The worst ratio of slew to its limit over a cell's output net, in every scene
proc net_slew_ratio { cell limit } {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]] {
        set worst [expr {max($worst, [get_property $pin slew_max] / $limit)}]
    }
    return $worst
}

# The sizes to try for a driver: a delay cell's first is the buffer of its Vt
proc mend_sizes { master } {
    if {[regexp {^HB[0-9]xp67(_ASAP7_75t_\w+)$} $master -> suffix]} {
        return [drive_ladder BUFx2$suffix]
    }
    set ladder [drive_ladder $master]
    return [lrange $ladder [expr {[lsearch -exact $ladder $master] + 1}] end]
}

set slew_limit $::env(ECO_MEND_SLEW_LIMIT)
set target [expr {1.0 - $::env(ECO_MEND_SLEW_MARGIN) / 100.0}]
set sized 0
dict for {name why} [limit_drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set sizes [mend_sizes $master]
    if {[llength $sizes] == 0} {
        puts "ECO mend slew: $name ($master) is no buffer, left to the report ($why)"
        continue
    }
    foreach size $sizes {
        replace_cell $cell $size
        set ratio [net_slew_ratio $cell $slew_limit]
        if {$ratio <= $target} {
            break
        }
    }
    puts [format "ECO mend slew: %s %s -> %s, worst load at %.0f%% of the limit (%s)" \
        $name $master $size [expr {100.0 * $ratio}] $why]
    incr sized
}
puts "ECO mend slew: $sized drivers resized"
report_eco_figures "mend after slew"

# Move a register's clock pin that a far leaf drives to the nearest leaf of its branch
# The clock stage's leaf split tiles a long leaf by load count, so a tile can hold a
# register far from the others: in run r23 the split leaf clknet_leaf_split_166 drove
# one register of slice 0's g_entry[1] branch 88 um from its buffer (14 fF of wire),
# which read 78.9 ps of clock slew at SS and 75.3 ps at TT in sign-off, against the
# 60 ps limit. The driver gives 17 ps at its output, so no size mends it. A register
# clock pin whose slew is within ECO_CLOCK_SLEW_MARGIN of the limit joins the nearest
# other leaf net that comes from the same root (the same clock gate's output, or the
# clock port) through the same number of inverters, when that leaf's driver is at
# most half as far away.
proc clock_branch_root { net } {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list [$net getName] $inversions]
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
            return [list [$net getName] $inversions]
        }
        if {[string match *INV* $master]} {
            incr inversions
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list "" $inversions]
        }
    }
    return [list "" $inversions]
}
proc inst_centre { inst } {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set clock_slew_limit [expr {$::env(ECO_CLOCK_SLEW_LIMIT) - $::env(ECO_CLOCK_SLEW_MARGIN)}]
set far_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_slew_limit} {
        lappend far_pins $pin
    }
}
if {[llength $far_pins]} {
    # The leaves: buffer-driven clock nets that reach a register clock pin
    set leaves {}
    foreach pin [all_registers -clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            dict set leaves [$net getName] $net
        }
    }
    set leaf_roots [dict create]
    dict for {name net} $leaves {
        dict set leaf_roots $name [list $net [clock_branch_root $net] [inst_centre [[$net getFirstOutput] getInst]]]
    }
    foreach pin $far_pins {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set slew [get_property $pin slew_max]
        lassign [inst_centre [$iterm getInst]] x y
        set root [clock_branch_root $net]
        lassign [inst_centre [[$net getFirstOutput] getInst]] dx dy
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        set best ""
        set best_distance $distance
        dict for {name entry} $leaf_roots {
            lassign $entry other other_root centre
            if {$other eq $net || $other_root ne $root} {
                continue
            }
            lassign $centre ox oy
            set other_distance [expr {abs($x - $ox) + abs($y - $oy)}]
            if {$other_distance < $best_distance} {
                set best $other
                set best_distance $other_distance
            }
        }
        set dbu [$block getDbUnitsPerMicron]
        if {$best eq "" || $best_distance > $distance / 2} {
            puts [format "ECO mend clock slew: %s at %.1f ps, no leaf of its branch within half of its %.1f um" \
                [get_full_name $pin] $slew [expr {double($distance) / $dbu}]]
            continue
        }
        $iterm disconnect
        $iterm connect $best
        puts [format "ECO mend clock slew: %s at %.1f ps moved from %s (%.1f um) to %s (%.1f um)" \
            [get_full_name $pin] $slew [$net getName] [expr {double($distance) / $dbu}] \
            [$best getName] [expr {double($best_distance) / $dbu}]]
    }
}

# DR-11: size the feed buffer of a shadow macro's clock driver
# Each shadow macro's clock driver has a feed buffer of its own from the tree. The
# repair round sized the drivers, and no driver size brought slice 0's bank 2 within
# the band (run r17), so the feed is sized here, every size tried, and the one that
# leaves the pin nearest the flip-flop mean within the slew limit is kept.
# With ECO_MEND_FEED_BYPASS at 1, a feed that no size brings within the band is taken
# out, so that the macro's clock
# driver takes the feed's input net and the pin comes earlier by the feed's delay. A
# pin that joins a net in this session has no parasitics until routed, so the new
# offsets are predicted from the feed's delay at each corner, and the bypass is made
# only if the prediction is nearer the mean. Moving the feed to
# another tree net near it was tried in run r20's first sessions: its driver's input
# left the pin 45 ps early, and no other net within 30 um came nearer the mean.
proc bypass_feed { name pin driver feed offset means } {
    lassign [macro_clock_offset $pin $means] late early slew
    set feed_in [get_pins [$feed getName]/A]
    set feed_out [get_pins [$feed getName]/Y]
    set late_delay [expr {[get_property $feed_out arrival_max_rise] - [get_property $feed_in arrival_max_rise]}]
    set early_delay [expr {[get_property $feed_out arrival_min_rise] - [get_property $feed_in arrival_min_rise]}]
    set late_new [expr {$late - $late_delay}]
    set early_new [expr {$early - $early_delay}]
    set predicted [expr {max(abs($late_new), abs($early_new))}]
    if {$predicted >= $offset} {
        puts [format "ECO mend macro clock: %s feed %s kept, without it %+.1f ps late at SS, %+.1f ps early at FF" \
            $name [$feed getName] $late_new $early_new]
        return
    }
    set feed_net [[$feed findITerm A] getNet]
    set driver_in [$driver findITerm A]
    set old_net [$driver_in getNet]
    $driver_in disconnect
    [$feed findITerm A] disconnect
    [$feed findITerm Y] disconnect
    $driver_in connect $feed_net
    puts [format "ECO mend macro clock: %s feed %s taken out (%.1f ps at SS, %.1f ps at FF), predicted %+.1f ps late at SS, %+.1f ps early at FF" \
        $name [$feed getName] $late_delay $early_delay $late_new $early_new]
    odb::dbInst_destroy $feed
    odb::dbNet_destroy $old_net
}

set means [flop_clock_means]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set name [$inst getName]
    set pin [get_pins "$name/clk"]
    lassign [macro_clock_offset $pin $means] late early slew
    set best_offset [expr {max(abs($late), abs($early))}]
    if {$best_offset <= $::env(ECO_MACRO_BAND)} {
        continue
    }
    set driver [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    set feed_net [[$driver findITerm A] getNet]
    if {[llength [$feed_net getITerms]] != 2} {
        puts "ECO mend macro clock: [$feed_net getName] has other loads, left as it is"
        continue
    }
    set feed [[$feed_net getFirstOutput] getInst]
    set original [[$feed getMaster] getName]
    set best $original
    foreach size [drive_ladder $original] {
        replace_cell [$feed getName] $size
        lassign [macro_clock_offset $pin $means] late early slew
        set offset [expr {max(abs($late), abs($early))}]
        if {$slew <= $::env(ECO_CLOCK_SLEW_LIMIT) - 10.0 && $offset < $best_offset} {
            set best $size
            set best_offset $offset
        }
    }
    replace_cell [$feed getName] $best
    lassign [macro_clock_offset $pin $means] late early slew
    puts [format "ECO mend macro clock: %s feed %s %s -> %s, now %+.1f ps late at SS, %+.1f ps early at FF, %.1f ps slew" \
        $name [$feed getName] $original $best $late $early $slew]
    if {$best_offset > $::env(ECO_MACRO_BAND) && $::env(ECO_MEND_FEED_BYPASS)} {
        bypass_feed $name $pin $driver $feed $best_offset $means
    }
}

# Meet setup by sizing alone, which keeps every wire's parasitics
# With buffering allowed, repair_timing stopped on RSZ-0074 (a net whose global route
# reached one of its three pins), so only sizes and threshold voltages change here.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap -skip_last_gasp
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

# Size the clock gates whose enable still misses setup
# The slice skid gates' enables come from phy_wr_ready through a long wire, and the
# gate sits high in the tree, so its clock comes about 210 ps before the port's
# reference register. Sizing cannot reach a clock gate, which the dont-use list holds,
# so each size of such a gate is tried and the one with the best enable slack is kept.
foreach pin [get_pins -quiet -hierarchical */ENA] {
    set slack [get_property $pin slack_max]
    if {$slack >= 0.0} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    set original [get_property $cell ref_name]
    set best $original
    set best_slack $slack
    foreach size [drive_ladder $original] {
        replace_cell $cell $size
        set slack [get_property $pin slack_max]
        if {$slack > $best_slack} {
            set best $size
            set best_slack $slack
        }
    }
    replace_cell $cell $best
    puts [format "ECO mend gate: %s %s -> %s, enable slack %.1f ps" [get_full_name $cell] $original $best $best_slack]
}

# Delay the clock of a clock gate whose enable still misses setup
# No size closed the slice 3 skid gate's enable from phy_wr_ready (run r19, -12.1 ps):
# the gate takes its clock about 210 ps before the port's reference register, and its
# enable needs 66 ps of setup. A buffer on the gate's clock pin moves the gate and its
# branch later by the buffer's delay, which the enable gains and the branch's launches
# lose. It is kept only if the enable gains and no scene's worst setup or hold slack
# falls below the lower of its value before and the round's margin; a second buffer is
# tried while the enable still misses.
proc scene_worst {} {
    set worst {}
    foreach scene $::scenes {
        lappend worst [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]
    }
    return $worst
}
proc gate_clock_delay { pin } {
    set gate [get_full_name [get_cells -of_objects $pin]]
    set clock_iterm [sta::sta_to_db_pin [get_pins $gate/CLK]]
    for {set count 1} {$count <= 2} {incr count} {
        set slack [get_property $pin slack_max]
        if {$slack >= 0.0} {
            return
        }
        set before [scene_worst]
        incr ::eco_serial
        insert_buffer -buffer_cell $::env(ECO_GATE_DELAY_CELL) -load_pins [list [get_pins $gate/CLK]] \
            -buffer_name eco_gate_delay_$::eco_serial -net_name eco_gate_delay_net_$::eco_serial
        set buffer [[[$clock_iterm getNet] getFirstOutput] getInst]
        set after [scene_worst]
        set gained [get_property $pin slack_max]
        set keep [expr {$gained > $slack}]
        foreach {setup_before hold_before} $before {setup_after hold_after} $after {
            if {$setup_after < min($setup_before, $::env(ECO_SETUP_MARGIN)) - 0.05
                || $hold_after < min($hold_before, $::env(ECO_MEND_HOLD_MARGIN)) - 0.05} {
                set keep 0
            }
        }
        if {!$keep} {
            undo_buffer $buffer $clock_iterm
            puts [format "ECO mend gate clock: %s delay buffer %d not kept (enable %.1f ps, worst per scene %s)" \
                $gate $count $gained [lmap value $after {format %.1f $value}]]
            return
        }
        puts [format "ECO mend gate clock: %s delay buffer %s on its clock, enable slack %.1f -> %.1f ps" \
            $gate [$buffer getName] $slack $gained]
    }
}
foreach pin [get_pins -quiet -hierarchical */ENA] {
    if {[get_property $pin slack_max] < 0.0} {
        gate_clock_delay $pin
    }
}
report_eco_figures "mend after setup"

# Hold buffers where a mode is short, on the load pin
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(ECO_HOLD_CELL)
mend_hold func $::env(ECO_SCAN_IN_HOLD_MARGIN) -from [get_ports scan_in*]
mend_hold shift $::env(ECO_MEND_HOLD_MARGIN)
mend_hold func $::env(ECO_MEND_HOLD_MARGIN)
report_eco_figures "mend after hold"

eco_finish $cells_before $nets_before 6_0_mend_global_route
