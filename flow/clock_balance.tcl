# Clock tree balance

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 3_place.sdc
source [file join [file dirname [info script]] clock_tree.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Split the long leaf nets
# The tree builder leaves the level buffers of a gated branch in a column beside the
# branch's root, so a leaf net can run 50 um across to its registers. Run r11 had up
# to 117 ps of clock slew at the typical corner on such leaves, against the 60 ps
# limit. A leaf whose loads spread further than leaf_span is cut into tiles of that
# size, each driven by its own buffer from the same parent net at its loads' median,
# and a leaf buffer further than leaf_span from a load is moved to that median.
# Nets that also drive buffers, such as the macro feeders' nets, are left whole.
# This runs ahead of the timing read below, so that the balance sees the new leaves.
set leaf_span [expr {24 * $dbu}]

# Return each input pin of a net with its cell's centre, as {iterm x y}
proc net_loads { net } {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $loads
}

set long_leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set loads [net_loads $net]
    set buffers 0
    foreach load $loads {
        if {[string match BUF* [[[[lindex $load 0] getInst] getMaster] getName]]} {
            incr buffers
        }
    }
    if {$buffers || [llength $loads] < 2} {
        continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set columns [expr {int(ceil(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($leaf_span)))}]
    set rows [expr {int(ceil(([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($leaf_span)))}]
    set box [[$driver getInst] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach [tcl::mathfunc::max {*}[lmap x $xs y $ys {expr {abs($x - $driver_x) + abs($y - $driver_y)}}]]
    if {max($columns, $rows) > 1 || $reach > $leaf_span} {
        lappend long_leaves [list $net $loads [expr {max($columns, 1)}] [expr {max($rows, 1)}]]
    }
}
set split_count 0
foreach leaf $long_leaves {
    lassign $leaf net loads columns rows
    set buffer [[$net getFirstOutput] getInst]
    set parent [[$buffer findITerm A] getNet]
    set groups {}
    set by_x [lsort -integer -index 1 $loads]
    set column_size [expr {int(ceil([llength $by_x] / double($columns)))}]
    for {set column 0} {$column < $columns} {incr column} {
        set slice [lsort -integer -index 2 [lrange $by_x [expr {$column * $column_size}] [expr {($column + 1) * $column_size - 1}]]]
        set row_size [expr {max(1, int(ceil([llength $slice] / double($rows))))}]
        for {set row 0} {$row < $rows} {incr row} {
            set group [lrange $slice [expr {$row * $row_size}] [expr {($row + 1) * $row_size - 1}]]
            if {[llength $group]} {
                lappend groups $group
            }
        }
    }
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set group [lindex $groups $index]
        set xs [lsort -integer [lmap load $group {lindex $load 1}]]
        set ys [lsort -integer [lmap load $group {lindex $load 2}]]
        set middle [expr {[llength $group] / 2}]
        if {$index == 0} {
            set group_buffer $buffer
        } else {
            set group_buffer [odb::dbInst_create $block [$buffer getMaster] "clkbuf_leaf_split_$split_count"]
            set group_net [odb::dbNet_create $block "clknet_leaf_split_$split_count"]
            $group_net setSigType CLOCK
            [$group_buffer findITerm A] connect $parent
            [$group_buffer findITerm Y] connect $group_net
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $group_net
            }
            incr split_count
        }
        $group_buffer setLocation [lindex $xs $middle] [lindex $ys $middle]
        $group_buffer setPlacementStatus PLACED
    }
}

puts "Long clock leaves: [llength $long_leaves] split by $split_count new buffers"

# Split the parents that the leaf split spread out
# Each split leaf's new buffers hang on its parent net, so the parent comes to span the
# whole gated branch. At the clock stage of run r21 (before this step) one parent in
# slice 0's g_entry[3] branch reached 28 loads over 62 x 105 um from a driver at its
# east edge, and its loads' inputs read 420 ps of slew at the slow corner against the
# 320 ps limit; run r20 had signed off 327 ps on such a net in the g_entry[2] branch.
# A parent whose loads spread further than twice leaf_span gets one buffer for each
# tile of that size, for every one of its loads, so that all its registers stay one
# level apart from the same root, and its driver moves to the new buffers' median.
# A parent that feeds a shadow macro's clock is left whole, since the balance below
# places the macro taps.
set parent_span [expr {2 * $leaf_span}]
set parents [dict create]
foreach leaf $long_leaves {
    set parent [[[[lindex $leaf 0] getFirstOutput] getInst] findITerm A]
    dict set parents [[$parent getNet] getName] [$parent getNet]
}
set parent_count 0
set parent_buffers 0
dict for {name parent} $parents {
    set driver [$parent getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set loads [net_loads $parent]
    set feeds_macro 0
    foreach load $loads {
        if {[string match clkbuf_macro_feed_* [[[lindex $load 0] getInst] getName]]} {
            set feeds_macro 1
        }
    }
    if {$feeds_macro || [llength $loads] < 2} {
        continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set columns [expr {max(1, int(ceil(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($parent_span))))}]
    set rows [expr {max(1, int(ceil(([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($parent_span))))}]
    if {$columns * $rows < 2} {
        continue
    }
    set master [[$driver getInst] getMaster]
    set by_x [lsort -integer -index 1 $loads]
    set column_size [expr {int(ceil([llength $by_x] / double($columns)))}]
    set tile_xs {}
    set tile_ys {}
    for {set column 0} {$column < $columns} {incr column} {
        set slice [lsort -integer -index 2 [lrange $by_x [expr {$column * $column_size}] [expr {($column + 1) * $column_size - 1}]]]
        set row_size [expr {max(1, int(ceil([llength $slice] / double($rows))))}]
        for {set row 0} {$row < $rows} {incr row} {
            set group [lrange $slice [expr {$row * $row_size}] [expr {($row + 1) * $row_size - 1}]]
            if {![llength $group]} {
                continue
            }
            set group_xs [lsort -integer [lmap load $group {lindex $load 1}]]
            set group_ys [lsort -integer [lmap load $group {lindex $load 2}]]
            set middle [expr {[llength $group] / 2}]
            set tile_buffer [odb::dbInst_create $block $master "clkbuf_parent_split_$parent_buffers"]
            set tile_net [odb::dbNet_create $block "clknet_parent_split_$parent_buffers"]
            $tile_net setSigType CLOCK
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $tile_net
            }
            [$tile_buffer findITerm A] connect $parent
            [$tile_buffer findITerm Y] connect $tile_net
            $tile_buffer setLocation [lindex $group_xs $middle] [lindex $group_ys $middle]
            $tile_buffer setPlacementStatus PLACED
            lappend tile_xs [lindex $group_xs $middle]
            lappend tile_ys [lindex $group_ys $middle]
            incr parent_buffers
        }
    }
    set tile_xs [lsort -integer $tile_xs]
    set tile_ys [lsort -integer $tile_ys]
    set middle [expr {[llength $tile_xs] / 2}]
    [$driver getInst] setLocation [lindex $tile_xs $middle] [lindex $tile_ys $middle]
    [$driver getInst] setPlacementStatus PLACED
    incr parent_count
}
puts "Spread clock parents: $parent_count of [dict size $parents] split by $parent_buffers new buffers"

detailed_placement

# Read the constraints with the built tree
# Every change below is decided from this one timing update, because timing read in
# the session that edits the tree has been seen to go stale. The repair stage reads
# the result afresh.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
estimate_parasitics -placement

# Find each macro's feeder, its clock pin and the tree above it
# post_cts.tcl hangs each feeder on the net above the register leaf nearest its macro,
# beside that leaf's buffer, so the chain starts at the buffer. The tree's dummy loads
# drive nothing and are passed over.
set taps {}
foreach feeder [$block getInsts] {
    if {![string match clkbuf_macro_feed_* [$feeder getName]]} {
        continue
    }
    set net [[$feeder findITerm A] getNet]
    set sibling ""
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[$iterm isInputSignal] && $other ne $feeder
            && [string match BUF* [[$other getMaster] getName]]
            && ![string match clkbuf_macro* [$other getName]]
            && [[$other findITerm Y] getNet] ne "NULL"} {
            set sibling $other
            break
        }
    }
    if {$sibling eq ""} {
        error "no tree buffer beside [$feeder getName]"
    }
    regsub {_feed_} [$feeder getName] {_} buffer_name
    set pin_name ""
    foreach iterm [[[[$block findInst $buffer_name] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    lappend taps [list $pin_name $feeder [tree_chain [[$sibling findITerm Y] getNet]]]
}
puts "Found [llength $taps] macro feeders"

# Delay each early clock gate
# The tree builder balances the gates' branches coarsely. Registers behind the large
# gates arrive up to 145 ps before the ungated registers, which costs hold on every
# path between the two and gives the gates' enables less time. A chain of clock
# buffers beside each early gate's clock pin brings its registers to the ungated
# registers' mean, one buffer (about 16 ps) for each 16 ps early. A late gate is
# instead moved up its own tree.
set corner [lindex $::env(CORNERS) 0]
set arrivals [register_arrivals $corner]
set gated [dict create]
set gate_means [dict create]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set pins [gated_register_pins $inst]
        foreach pin $pins {
            dict set gated $pin [$inst getName]
        }
        dict set gate_means [$inst getName] [mean_of $arrivals $pins]
    }
}
set ungated {}
foreach pin [dict keys $arrivals] {
    if {![dict exists $gated $pin]} {
        lappend ungated $pin
    }
}
set target [mean_of $arrivals $ungated]
set delay_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set delay_count 0
set moved_up 0
set gate_fanout 16
set earliest 0.0
set latest 0.0
set gate_shift [dict create]
dict for {gate_name gate_mean} $gate_means {
    set early [expr {$target - $gate_mean}]
    set earliest [expr {max($earliest, $early)}]
    set latest [expr {max($latest, -$early)}]
    set gate [$block findInst $gate_name]
    set clock_pin [$gate findITerm CLK]

    # Move a late gate up its own tree, to the net whose arrival makes up the lateness
    # A net that already has gate_fanout loads takes no more gates. Run r11 hung 22
    # tracker gates beside 8 leaf buffers on one net, with 63 ps of slew at the gates.
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$early < -12.0 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set gate_arrival [clock_arrival_at "$gate_name/CLK" $corner]
        set best ""
        set best_error [expr {abs($early)}]
        foreach level [tree_chain [$clock_pin getNet]] {
            lassign $level net child
            if {[llength [$net getITerms]] > $gate_fanout} {
                continue
            }
            set gain [expr {$gate_arrival - [clock_arrival_at "[$child getName]/A" $corner]}]
            set error [expr {abs($gain + $early)}]
            if {$error < $best_error - 8.0} {
                set best $net
                set best_error $error
                set best_gain $gain
            }
        }
        if {$best ne ""} {
            $clock_pin disconnect
            $clock_pin connect $best
            dict set gate_shift $gate_name [expr {-$best_gain}]
            incr moved_up
        }
        continue
    }
    for {set stage 0} {$stage < int(round($early / 16.0))} {incr stage} {
        set buffer [odb::dbInst_create $block $delay_master "clkbuf_gate_delay_$delay_count"]
        set buffer_net [odb::dbNet_create $block "clknet_gate_delay_$delay_count"]
        $buffer_net setSigType CLOCK
        [$buffer findITerm A] connect [$clock_pin getNet]
        [$buffer findITerm Y] connect $buffer_net
        $clock_pin disconnect
        $clock_pin connect $buffer_net
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        incr delay_count
    }
    dict set gate_shift $gate_name [expr {16.0 * max(0, int(round($early / 16.0)))}]
}
puts [format "Clock gates: ungated register mean %.1f ps, earliest gate %.1f ps ahead, latest %.1f ps behind, %d delay buffers, %d gates moved up" \
    $target $earliest $latest $delay_count $moved_up]

# Bring each interface's port registers together
# The port budgets count from the registers' mean arrival, and every register on a
# port path must stay within 44 ps of it. In sign-off run full1 the earliest phy_
# register arrived 51 ps ahead of the mean at the slow corner. Each port register
# that arrives more than port_window ahead of its interface's latest one is moved
# onto a clock buffer of its own, shared with the early port registers of its leaf.
# Arrivals are predicted from the reading above and the gate changes, at 16 ps for
# each delay buffer.
set port_window 26.0
set port_delay_count 0
foreach prefix {phy_ ctl_} {
    set predicted {}
    foreach inst [port_registers $prefix] {
        set pin "[string map {\\ {}} [$inst getName]]/CLK"
        if {![dict exists $arrivals $pin]} {
            continue
        }
        set arrival [dict get $arrivals $pin]
        if {[dict exists $gated $pin] && [dict exists $gate_shift [dict get $gated $pin]]} {
            set arrival [expr {$arrival + [dict get $gate_shift [dict get $gated $pin]]}]
        }
        lappend predicted [list $inst $arrival]
    }
    set predicted [lsort -real -index 1 $predicted]
    set first [lindex $predicted 0 1]
    set last [lindex $predicted end 1]
    set early [dict create]
    foreach entry $predicted {
        lassign $entry inst arrival
        if {$arrival < $last - $port_window} {
            dict lappend early [[$inst findITerm CLK] getNet] $entry
        }
    }
    dict for {net entries} $early {
        set lead [expr {$last - $port_window - [lindex $entries 0 1]}]
        set xs [lsort -integer [lmap entry $entries {lindex [[lindex $entry 0] getLocation] 0}]]
        set ys [lsort -integer [lmap entry $entries {lindex [[lindex $entry 0] getLocation] 1}]]
        set middle [expr {[llength $entries] / 2}]
        for {set stage 0} {$stage < max(1, int(ceil($lead / 16.0)))} {incr stage} {
            set buffer [odb::dbInst_create $block $delay_master "clkbuf_port_delay_$port_delay_count"]
            set buffer_net [odb::dbNet_create $block "clknet_port_delay_$port_delay_count"]
            $buffer_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $buffer_net
            $buffer setLocation [lindex $xs $middle] [lindex $ys $middle]
            $buffer setPlacementStatus PLACED
            set net $buffer_net
            incr port_delay_count
        }
        foreach entry $entries {
            set clock_pin [[lindex $entry 0] findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $net
        }
    }
    puts [format "Port registers %s: %d, predicted from %.1f to %.1f ps, %d early on %d leaves" \
        $prefix [llength $predicted] $first $last \
        [tcl::mathop::+ 0 {*}[lmap {net entries} $early {llength $entries}]] [dict size $early]]
}
puts "Port register delay buffers: $port_delay_count"

# Move each macro's tap up the tree to the level that clocks it nearest the ungated
# registers' mean
set moved 0
foreach tap $taps {
    lassign $tap pin_name feeder chain
    set level 0
    set leaf_child [lindex $chain 0 1]
    set delay [expr {[clock_arrival_at $pin_name $corner] - [clock_arrival_at "[$leaf_child getName]/Y" $corner]}]
    set best 0
    set best_error ""
    for {set candidate 0} {$candidate < [llength $chain]} {incr candidate} {
        set child [lindex $chain $candidate 1]
        set error [expr {abs([clock_arrival_at "[$child getName]/Y" $corner] + $delay - $target)}]
        if {$best_error eq "" || $error < $best_error} {
            set best $candidate
            set best_error $error
        }
    }
    if {$best != $level} {
        lassign [lindex $chain $best] net child
        [$feeder findITerm A] disconnect
        [$feeder findITerm A] connect $net
        $feeder setLocation {*}[$child getLocation]
        incr moved
    }
}
puts "Macro clock taps moved up: $moved of [llength $taps]"

# Legalize the new buffers
detailed_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/4_2_balanced.odb
