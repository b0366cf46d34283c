# After the clock tree

source [file join [file dirname [info script]] clock_tree.tcl]
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Clock each macro through a buffer of its own beside its clock pin, fed by a second
# buffer that taps the tree beside the nearest register leaf. The macro clock pin
# (25 fF) is too large a load for a register leaf, and a long branch on the net above
# would slow every leaf there. Each tap starts on the net above that leaf.
set leaves_of [dict create]
set pins_of [dict create]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name root_name
    dict lappend pins_of [list $inst_name $root_name] $pin_name
}
set index 0
dict for {key pin_names} $pins_of {
    lassign $key inst_name root_name
    if {![dict exists $leaves_of $root_name]} {
        dict set leaves_of $root_name [register_leaves [$block findNet $root_name]]
    }
    set macro [$block findInst $inst_name]
    set box [[$macro findITerm [lindex $pin_names 0]] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best [nearest_leaf [dict get $leaves_of $root_name] $pin_x $pin_y]
    if {$best eq ""} {
        error "no register leaf below $root_name for $inst_name"
    }
    lassign $best leaf_net distance
    set chain [tree_chain $leaf_net]

    set master [[lindex $chain 0 1] getMaster]
    set feeder [odb::dbInst_create $block $master "clkbuf_macro_feed_$index"]
    set feed_net [odb::dbNet_create $block "clknet_macro_feed_$index"]
    $feed_net setSigType CLOCK
    lassign [lindex $chain 0] net child
    [$feeder findITerm A] connect $net
    [$feeder findITerm Y] connect $feed_net
    $feeder setLocation {*}[$child getLocation]
    $feeder setPlacementStatus PLACED

    set buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
    set macro_net [odb::dbNet_create $block "clknet_macro_$index"]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm Y] connect $macro_net
    foreach pin_name $pin_names {
        [$macro findITerm $pin_name] connect $macro_net
    }
    set macro_box [$macro getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        $buffer setLocation [expr {[$macro_box xMin] - [$master getWidth]}] $pin_y
    } else {
        $buffer setLocation [$macro_box xMax] $pin_y
    }
    $buffer setPlacementStatus PLACED
    puts [format "Clocked %s through clkbuf_macro_%d, nearest register leaf %s %.1f um away" \
        $inst_name $index [$leaf_net getName] [expr {$distance / $dbu}]]
    incr index
}

detailed_placement
global_connect
