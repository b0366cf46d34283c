# Floorplan and scan check

set project [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set db_path $::env(FLOORPLAN_CHECK_DB)
set config_path [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "$project/flow/config.mk"}]

set failures 0
proc check { ok name detail } {
    upvar #0 failures failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}

# Read the database, or a DEF over the platform's LEF files.
puts "Reading $db_path"
if {[file extension $db_path] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
        read_lef $platform/lef/$macro.lef
    }
    read_def $db_path
} else {
    read_db $db_path
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { value } {
    upvar #0 dbu dbu
    return [expr {double($value) / $dbu}]
}

# Read the flow settings, one 'export NAME = VALUE' a line.
puts "Reading $config_path"
set settings [dict create]
set file [open $config_path]
while {[gets $file line] >= 0} {
    if {[regexp {^export\s+([A-Z_0-9]+)\s*=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $file
proc setting { name } {
    upvar #0 settings settings
    return [expr {[dict exists $settings $name] ? [dict get $settings $name] : "(unset)"}]
}

# Check the outline
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
check [expr {$aspect >= 1.0 && $aspect <= 1.5 && $width > $height}] "outline" \
    [format "%.1f x %.1f um, aspect %.3f, long side %s" $width $height $aspect \
    [expr {$width > $height ? "south" : "west"}]]
set outline [format "0 0 %g %g" $width $height]
check [expr {[setting DIE_AREA] eq $outline}] "outline setting" \
    "DIE_AREA is [setting DIE_AREA], database die is $outline"

# Check the utilization
# The outline is fixed for 52% of the core at the floorplan, with the scan flip-flops,
# taps and macros in place and no cell placed yet. Later stages may add up to ten
# points (tree, repair and hold buffers) before the floorplan needs another look.
set cell_area 0
set macro_area 0
set cell_count 0
set placed_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[$inst isPlaced] && ![string match TAP* [$master getName]]} {
            incr placed_count
        }
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set figures [format "%.1f%% (%d cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_count $cell_area $macro_area $core_area]
set at_floorplan [expr {$placed_count < 0.05 * $cell_count}]
if {$at_floorplan} {
    check [expr {abs($utilization - 52) <= 0.5}] "starting utilization" "$figures; 52% +- 0.5 at the floorplan"
} else {
    check [expr {$utilization <= 62}] "utilization" "$figures; at most 62% once placed"
}

# Find the macros by master and hierarchical name
source $project/flow/macro_lookup.tcl
set shadow [find_shadow_macros]
lassign [find_tracker_macros] read_tracker write_tracker
lassign [find_log_macros] log_low log_high

# Check the macro orientations
set wanted {0 MY 1 R0 2 R180 3 MX}
set wrong {}
dict for {key inst} $shadow {
    set bank [lindex $key 1]
    if {[$inst getOrient] ne [dict get $wanted $bank]} {
        lappend wrong "[$inst getName] is [$inst getOrient], not [dict get $wanted $bank]"
    }
}
foreach {inst orientation} [list $read_tracker MY $write_tracker R0 $log_low R180 $log_high MX] {
    if {[$inst getOrient] ne $orientation} {
        lappend wrong "[$inst getName] is [$inst getOrient], not $orientation"
    }
}
check [expr {![llength $wrong]}] "macro orientation" \
    [expr {[llength $wrong] ? [join $wrong "; "] : "20 macros as planned"}]

# Check the macro arrangement
# Each slice column holds its two pairs face to face across a 16 um channel, the upper
# pair flush with the north core edge and the lower pair below it, the columns in
# slice order with the control region between slices 1 and 2.
set faults {}
set step [[$tech findLayer M4] getPitch]
set column_edges {}
for {set slice 0} {$slice < 4} {incr slice} {
    set boxes {}
    foreach bank {0 1 2 3} {
        lappend boxes [[dict get $shadow [list $slice $bank]] getBBox]
    }
    lassign $boxes lower_west lower_east upper_west upper_east
    foreach {west east} [list $lower_west $lower_east $upper_west $upper_east] {
        set gap [um [expr {[$east xMin] - [$west xMax]}]]
        if {abs($gap - 16.0) > 0.05} {
            lappend faults [format "slice %d channel %.2f um" $slice $gap]
        }
    }
    if {[$core yMax] - [$upper_west yMax] >= $step || [$core yMax] - [$upper_east yMax] >= $step} {
        lappend faults "slice $slice upper pair not flush with the north core edge"
    }
    if {[$lower_west yMax] > [$upper_west yMin] || [$lower_east yMax] > [$upper_east yMin] ||
        [$upper_west yMin] - [$lower_west yMax] >= $step} {
        lappend faults "slice $slice lower pair does not meet the upper pair"
    }
    lappend column_edges [$lower_west xMin] [$lower_east xMax]
}
if {$column_edges ne [lsort -integer $column_edges]} {
    lappend faults "slice columns out of order"
}
set control_left [lindex $column_edges 3]
set control_right [lindex $column_edges 4]
set band_top [[[dict get $shadow {0 0}] getBBox] yMin]
foreach inst [list $read_tracker $write_tracker $log_low $log_high] {
    set box [$inst getBBox]
    if {[$box xMin] < $control_left || [$box xMax] > $control_right} {
        lappend faults "[$inst getName] outside the control region"
    }
}
if {[[$read_tracker getBBox] yMax] > [[$log_low getBBox] yMin] ||
    [[$read_tracker getBBox] yMin] > $band_top} {
    lappend faults "trackers not at the south end of the control region"
}
if {[$core yMax] - [[$log_low getBBox] yMax] > 10 * $dbu} {
    lappend faults "error-log macros not at the north end of the control region"
}
check [expr {![llength $faults]}] "macro arrangement" [expr {[llength $faults] ? [join $faults "; "] \
    : [format "control region %.2f um, south band %.2f um" [um [expr {$control_right - $control_left}]] \
    [um [expr {$band_top - [$core yMin]}]]]}]

# Check the macro keep-outs
# Rows stop 2.16 um beside and 0.54 um above and below every macro, so no cell may
# come closer.
set keep_x [expr {round(2.16 * $dbu) - 1}]
set keep_y [expr {round(0.54 * $dbu) - 1}]
set zones {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend zones [list [expr {[$box xMin] - $keep_x}] [expr {[$box yMin] - $keep_y}] \
            [expr {[$box xMax] + $keep_x}] [expr {[$box yMax] + $keep_y}]]
    }
}
# Judge cells only after legalization, since global placement may leave them
# inside a keep-out that the rows then enforce
set judge_cells [expr {![info exists ::env(FLOORPLAN_CHECK_GLOBAL)]}]
if {!$judge_cells} {
    puts "note: global placement, so macro keep-outs are judged by the rows alone"
}
set intruders {}
foreach inst [$block getInsts] {
    if {!$judge_cells || ![[$inst getMaster] isCore] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    foreach zone $zones {
        lassign $zone x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend intruders [$inst getName]
            break
        }
    }
}
set close_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach zone $zones {
        lassign $zone x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr close_rows
            break
        }
    }
}
check [expr {![llength $intruders] && !$close_rows}] "macro keep-outs" [format \
    "%d cells and %d rows within 2.16 um beside or 0.54 um above or below a macro%s" \
    [llength $intruders] $close_rows \
    [expr {[llength $intruders] ? ": [join [lrange $intruders 0 4] {, }]" : ""}]]

# Check the pin sides
proc pin_side { bterm } {
    upvar #0 die die
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        return unplaced
    }
    set box [[lindex $pins 0] getBBox]
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
set misplaced {}
set counted [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob $name {
        phy_* { set side south }
        ctl_* - clk - rst_n { set side north }
        scan_* { set side west }
        default { set side "none" }
    }
    set actual [pin_side $bterm]
    dict incr counted $actual
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$actual ne $side} {
        lappend misplaced "$name on $actual"
    } elseif {[regexp {^phy_(rd|wr)_data\[([0-9]+)\]$} $name -> direction bit]} {
        set slice [expr {$bit < 512 ? $bit / 128 : ($bit - 512) / 16}]
        if {$x < [lindex $column_edges [expr {2 * $slice}]] ||
            $x > [lindex $column_edges [expr {2 * $slice + 1}]]} {
            lappend misplaced "$name outside slice $slice"
        }
    } elseif {$side ne "west" && ($x < $control_left || $x > $control_right)} {
        lappend misplaced "$name outside the control region"
    } elseif {$side eq "west" && $y > $band_top} {
        lappend misplaced "$name above the south band"
    }
}
check [expr {![llength $misplaced] && [dict size $counted]}] "pin sides" [expr {[llength $misplaced] \
    ? "[llength $misplaced] misplaced: [join [lrange $misplaced 0 5] {, }]" : "pins by side: $counted"}]

# Check the routing layers
set signal_layers {M2 M3 M4 M5 M6 M7}
set layer_faults {}
if {[setting MIN_ROUTING_LAYER] ne "M2" || [setting MAX_ROUTING_LAYER] ne "M7"} {
    lappend layer_faults "signal layers set to [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]"
}
if {[lsearch -exact $signal_layers [setting MIN_CLK_ROUTING_LAYER]] < 0} {
    lappend layer_faults "clock layers start at [setting MIN_CLK_ROUTING_LAYER]"
}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                dict set supply_pin_layers $layer 1
            } elseif {[lsearch -exact $signal_layers $layer] < 0} {
                lappend layer_faults "[$bterm getName] has a pin on $layer"
            }
        }
    }
}
if {[dict keys $supply_pin_layers] ne "M9"} {
    lappend layer_faults "supply pins on [expr {[dict size $supply_pin_layers] ? [dict keys $supply_pin_layers] : "no layer"}]"
}
set mesh {}
set routed 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$supply && $layer in {M8 M9}} {
                dict set mesh [$net getName] $layer 1
            } elseif {!$supply && $layer in {M8 M9}} {
                lappend layer_faults "[$net getName] has a special wire on $layer"
            }
        }
    }
    if {!$supply && [$net getWire] ne "NULL"} {
        incr routed
    }
}
# The check reads placed databases, in which no signal net has wires yet.
if {$routed} {
    lappend layer_faults "$routed signal nets are routed, and their wires are not inspected here"
}
foreach net_name {VDD VSS} {
    foreach layer {M8 M9} {
        if {![dict exists $mesh $net_name $layer]} {
            lappend layer_faults "$net_name has no $layer mesh"
        }
    }
}
check [expr {![llength $layer_faults]}] "routing layers" [expr {[llength $layer_faults] \
    ? [join [lrange $layer_faults 0 5] "; "] : "signals on M2-M7, supply mesh and pins on M8 and M9"}]

# Check the reserved M7 tracks
# Every third M7 track (x = 0.144 + 0.192 k um) carries the chip's buses: it must be
# missing from the track grid, blocked over the whole die, and clear of supply vias.
set m7 [$tech findLayer M7]
set reserved_faults {}
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
    lappend reserved_faults "no M7 track grid"
    set tracks {}
} else {
    set tracks [$grid getGridX]
}
set period [expr {round(0.192 * $dbu)}]
set first [expr {round(0.144 * $dbu)}]
set on_reserved 0
foreach x $tracks {
    if {($x - $first) % $period == 0} {
        incr on_reserved
    }
}
if {$on_reserved} {
    lappend reserved_faults "$on_reserved M7 tracks on reserved positions"
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
}
set reserved_count 0
set unblocked 0
set half_width [expr {[$m7 getWidth] / 2}]
for {set x $first} {$x + $half_width <= [$die xMax]} {incr x $period} {
    incr reserved_count
    if {![dict exists $blocked $x]} {
        incr unblocked
    }
}
if {$unblocked} {
    lappend reserved_faults "$unblocked of $reserved_count reserved tracks not blocked"
}
set clearance [expr {$half_width + [$m7 getSpacing]}]
set crowding 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set name [expr {[$box isVia] ? [[expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}] getName] : ""}]
            set on_m7 [expr {[string match via6_7* $name] || [string match via7_8* $name] ||
                (![$box isVia] && [$box getTechLayer] eq $m7)}]
            if {!$on_m7} {
                continue
            }
            set near [expr {$first + round(double([$box xMin] - $first) / $period) * $period}]
            foreach reserved [list [expr {$near - $period}] $near [expr {$near + $period}]] {
                if {[$box xMax] > $reserved - $clearance && [$box xMin] < $reserved + $clearance} {
                    incr crowding
                }
            }
        }
    }
}
if {$crowding} {
    lappend reserved_faults "$crowding supply shapes on M7 too close to a reserved track"
}
check [expr {![llength $reserved_faults] && [llength $tracks]}] "reserved M7 tracks" \
    [expr {[llength $reserved_faults] ? [join $reserved_faults "; "] \
    : "$reserved_count reserved and blocked, [llength $tracks] M7 tracks left"}]

# Leave the chains to the placed database, since they are stitched after global placement
if {$at_floorplan} {
    puts "SKIP scan chains: not stitched before global placement, judged on the placed database"
    puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
    exit [expr {$failures ? 1 : 0}]
}

# Check the scan chains
# Each chain runs from scan_in[i] through SI and QN of its flip-flops, and through any
# buffers, to scan_out[i]. Every SDFH must be in exactly one chain, with SE on scan_en.
# Return the scan inputs and output ports that a net reaches through buffers.
proc scan_successors { net } {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master_name] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match BUF* $master_name] && $pin eq "A"} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
    }
    return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chain_faults {}
set lengths {}
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "no scan_in\[$chain\]"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    while {$length <= $scan_flops} {
        set successors [scan_successors $net]
        set flops [lsearch -all -inline -index 0 $successors flop]
        set ports [lsearch -all -inline -index 0 $successors port]
        if {[llength $flops] == 1 && ![llength $ports]} {
            incr length
            set net [[[lindex $flops 0 1] findITerm QN] getNet]
        } elseif {![llength $flops] && [llength $ports] == 1} {
            set end [lindex $ports 0 1]
            break
        } else {
            set end "a fork to [llength $flops] flip-flops and [llength $ports] ports"
            break
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at [expr {$end eq "" ? "no port" : $end}] after $length"
    }
    lappend lengths $length
    incr chained $length
}
proc source_port { net } {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
set open_enable 0
set sources [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL"} {
            incr open_enable
        } elseif {![dict exists $sources $net]} {
            dict set sources $net [source_port $net]
        }
        if {$net ne "NULL" && [dict get $sources $net] ne "scan_en"} {
            incr open_enable
        }
    }
}
if {!$scan_flops} {
    lappend chain_faults "no scan flip-flops"
}
if {$chained != $scan_flops} {
    lappend chain_faults "$chained of $scan_flops scan flip-flops in chains"
}
if {$open_enable} {
    lappend chain_faults "$open_enable scan enables not driven from scan_en"
}
check [expr {![llength $chain_faults]}] "scan chains" [expr {[llength $chain_faults] \
    ? [join [lrange $chain_faults 0 5] "; "] \
    : "16 chains, $scan_flops flip-flops, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] long"}]

puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
