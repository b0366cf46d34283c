# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
# Buffer the scan ports with the LVT cell that the port buffers use.
set ::scan_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Collect the scan flip-flops at their global placement, with their clock nets
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}] [[$inst findITerm CLK] getNet]]
    }
}
if {[llength $flops] < $chain_count} {
    error "only [llength $flops] scan flip-flops to stitch"
}

# Split the flip-flops into 16 groups of equal size by cutting each group across
# its longer side at the median, four times over.
proc bisect { group } {
    set xs [lmap flop $group {lindex $flop 1}]
    set ys [lmap flop $group {lindex $flop 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $group]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}
set groups [list $flops]
while {[llength $groups] < $chain_count} {
    set split {}
    foreach group $groups {
        lappend split {*}[bisect $group]
    }
    set groups $split
}

# Give the groups to the chains from south to north, since the scan pins run up the
# west edge in that order.
proc centre_y { group } {
    set sum 0
    foreach flop $group {
        incr sum [lindex $flop 2]
    }
    return [expr {$sum / [llength $group]}]
}
set groups [lsort -command {apply {{a b} {expr {[centre_y $a] - [centre_y $b]}}}} $groups]

# Return the buffer between a scan port and the core, inserting one where the port
# has none, so that every scan port is buffered.
proc port_buffer { port_name } {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "no port $port_name"
    }
    set port_net [$bterm getNet]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] &&
            [[$iterm getMTerm] getIoType] eq ($input ? "INPUT" : "OUTPUT")} {
            return $inst
        }
    }
    set name [string map {[ _ ] ""} $port_name]
    set buffer [odb::dbInst_create $block $::scan_buffer_master "scan_port_buffer_$name"]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    if {$input} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect [odb::dbNet_create $block "scan_port_net_$name"]
    } else {
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
        }
        [$buffer findITerm Y] connect $port_net
    }
    return $buffer
}

# Return the index of the flip-flop in a list nearest to a point
proc nearest { flops x y } {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
        set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# Order each group from its scan_in pin and stitch QN to SI. The flip-flops of one
# clock net (one clock gate's output, or the ungated clock) are chained together by
# nearest neighbour, and the chain moves on to the clock net with the nearest
# flip-flop only when the current one is used up. A link between two gated branches
# sees their skew in the built tree, and such links held most of the scan-input hold
# misses at sign-off.
# SDFH has only QN, so every stage inverts the shifted data. The scan_out ports,
# tied low in the RTL, then take the last QN of their chain.
set crossings 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [dict create]
    foreach flop [lindex $groups $chain] {
        dict lappend members [lindex $flop 3] $flop
    }
    set in_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set here_x [$in_box xMin]
    set here_y [$in_box yMin]
    set previous [[[port_buffer "scan_in\[$chain\]"] findITerm Y] getNet]
    set length 0
    set clock_nets [dict size $members]
    while {[dict size $members]} {
        # pick the clock net with the nearest flip-flop
        set heads [lmap {clock_net left} $members {lindex $left [nearest $left $here_x $here_y]}]
        set clock_net [lindex [lindex $heads [nearest $heads $here_x $here_y]] 3]
        set left [dict get $members $clock_net]
        dict unset members $clock_net
        if {$length} {
            incr crossings
        }

        # chain that clock net's flip-flops
        while {[llength $left]} {
            set best [nearest $left $here_x $here_y]
            lassign [lindex $left $best] inst here_x here_y
            set left [lreplace $left $best $best]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
                [$inst findITerm QN] connect $previous
            }
            incr length
        }
    }
    [[port_buffer "scan_out\[$chain\]"] findITerm A] connect $previous
    puts [format "Chain %2d: %4d flip-flops on %3d clock nets" $chain $length $clock_nets]
}

# Remove the tie cells that drove the scan outputs.
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set net [$iterm getNet]
        }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "Scan stitching: [llength $flops] flip-flops in $chain_count chains, $crossings links between clock nets,\
    $removed tie cells removed"
