# ECO slew split probe

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SPLIT_DB)
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    source $::env(PLATFORM_DIR)/fastroute.tcl
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Read the pins over the limit, by net
set report [open $::env(ECO_SPLIT_REPORT)]
set by_net [dict create]
foreach line [split [read $report] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        continue
    }
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm_name]} {
        error "eco split: cannot read pin $pin"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco split: no cell $inst_name"
    }
    set iterm [$inst findITerm $mterm_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco split: no net at $pin"
    }
    set net_name [[$iterm getNet] getName]
    if {![dict exists $by_net $net_name] || [lsearch -exact [dict get $by_net $net_name] $iterm] < 0} {
        dict lappend by_net $net_name $iterm
    }
}
close $report
if {[dict size $by_net] == 0} {
    error "eco split: no pin over the limit in $::env(ECO_SPLIT_REPORT)"
}

# Lock every start cell
set status [dict create]
foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
global_route -start_incremental

# Give each net's far loads a buffer of their own
set index 0
set buffers {}
dict for {net_name iterms} $by_net {
    incr index
    set net [$block findNet $net_name]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] "eco_slew_split_$index"]
    set split [odb::dbNet_create $block "eco_slew_split_net_$index"]
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        $iterm disconnect
        $iterm connect $split
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    # Clear fill cells around the buffer's place
    set cleared 0
    foreach inst [$block getInsts] {
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            if {[$box xMax] > $x - 3 * $dbu && [$box xMin] < $x + 3 * $dbu
                && [$box yMax] > $y - $dbu && [$box yMin] < $y + $dbu} {
                odb::dbInst_destroy $inst
                incr cleared
            }
        }
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    puts [format "eco split: %s takes %d loads of %s at (%.1f, %.1f) um, %d fill cells cleared" \
        [$buffer getName] [llength $iterms] $net_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $cleared]
}
# Legalize the buffers and route the changed nets globally
detailed_placement -max_displacement {20 5}
check_placement -verbose
global_route -end_incremental -verbose
foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
        $inst setPlacementStatus [dict get $status [$inst getName]]
    }
}
write_db $::env(ECO_SPLIT_OUT).odb
write_guides $::env(ECO_SPLIT_OUT).guide
puts "eco split: [llength $buffers] buffers, written to $::env(ECO_SPLIT_OUT).odb"
