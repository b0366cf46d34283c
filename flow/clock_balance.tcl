# Clock tree balance

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 3_place.sdc
source [file join [file dirname [info script]] clock_tree.tcl]
set block [ord::get_db_block]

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
            dict set gated $pin 1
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
set earliest 0.0
set latest 0.0
dict for {gate_name gate_mean} $gate_means {
    set early [expr {$target - $gate_mean}]
    set earliest [expr {max($earliest, $early)}]
    set latest [expr {max($latest, -$early)}]
    set gate [$block findInst $gate_name]
    set clock_pin [$gate findITerm CLK]

    # Move a late gate up its own tree, to the net whose arrival makes up the lateness
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$early < -12.0 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set gate_arrival [clock_arrival_at "$gate_name/CLK" $corner]
        set best ""
        set best_error [expr {abs($early)}]
        foreach level [tree_chain [$clock_pin getNet]] {
            lassign $level net child
            set gain [expr {$gate_arrival - [clock_arrival_at "[$child getName]/A" $corner]}]
            set error [expr {abs($gain + $early)}]
            if {$error < $best_error - 8.0} {
                set best $net
                set best_error $error
            }
        }
        if {$best ne ""} {
            $clock_pin disconnect
            $clock_pin connect $best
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
}
puts [format "Clock gates: ungated register mean %.1f ps, earliest gate %.1f ps ahead, latest %.1f ps behind, %d delay buffers, %d gates moved up" \
    $target $earliest $latest $delay_count $moved_up]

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
