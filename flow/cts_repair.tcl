# Clock tree report and timing repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_2_balanced.odb 3_place.sdc
source [file join [file dirname [info script]] corner_slack.tcl]
set block [ord::get_db_block]

# Read the constraints again for the port budgets
# The budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
estimate_parasitics -placement

# Drop the setup check from scan_en in the flow
# With SCAN_ENABLE_FREE the constraints launch scan_en at the registers' mean clock
# arrival and bound it to one period at every scan flip-flop, which leaves too little
# for a 14,000-pin net. scan_en is held low in functional use and has 5 ns in shift,
# so the check is a flow artifact. Its hold check, and every shift path from QN to SI,
# stay timed.
set_false_path -setup -from [get_ports scan_en]

# Report the tree, and each macro clock pin against the registers' mean arrival
set macro_clock_pins {}
set mean [dict create]
foreach corner $::env(CORNERS) {
    report_clock_skew -setup -scenes $corner
    report_clock_latency -scenes $corner
    dict set mean $corner [mean_clock_arrival clk $corner]
    puts [format "Register mean clock arrival %s: %.1f ps" $corner [dict get $mean $corner]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend macro_clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach pin_name $macro_clock_pins {
    set pin [lindex [get_pins $pin_name] 0]
    set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
    set line [format "Macro clock pin %s: slew %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
    foreach corner $::env(CORNERS) {
        set offset [expr {[sta::time_sta_ui [dict get $arrivals $corner]] - [dict get $mean $corner]}]
        append line [format ", %s %+.1f ps" $corner $offset]
    }
    puts $line
}
report_corner_slack "cts before repair"

# Repair slew, capacitance and fanout
# The resizer skips a net under case analysis, and the floorplan's port buffering
# skipped scan_mode for the same reason, so its port drives its two loads across the
# die (680 ps of slew at the slow corner). Its case analysis is lifted for this repair
# and set again after it, because sign-off checks slew on held nets too. The 20%
# slew margin is for the routed wires. In sign-off run full1 scan_en's loads were up
# to 40 ps over the 320 ps limit, where the placement estimate of run r11 showed no
# miss.
set count_before [llength [$block getInsts]]
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports scan_mode]
puts "Design repair added [expr {[llength [$block getInsts]] - $count_before}] instances"
report_electrical "cts after design repair"
report_high_fanout_ports {scan_mode scan_en}
report_corner_slack "cts after design repair"

# Repair setup and hold at both corners, then legalize
# About 14,000 scan paths from QN to SI need a hold buffer for the margin alone, which
# is more than the resizer's default allowance of buffers.
set count_before [llength [$block getInsts]]
repair_timing_helper -max_buffer_percent 40

# Delay each clock gate whose enable comes from a port and misses setup
# The slice skid gates take their enable from phy_wr_ready in the same cycle, so no
# move of a launching register can help them. In sign-off run full2 they missed by
# 16.2 ps, and in run r19 sizes, threshold voltages, gate sizes and buffering all failed
# to close them. A buffer on the gate's clock pin moves the gate's clock, and with it
# the enable's required time, later. This runs after the repair, on the enables that it
# left short: run r21 had delayed the gates ahead of the repair, on misses that the
# repair then closed, and so moved each slice's main gate by two buffers. A buffer is
# kept only if the enable gains, no corner's worst setup slack falls, and no corner's
# worst hold slack falls more than 20 ps, about one buffer's delay, below zero or its
# value before. The hold repair on the global routes restores the hold margin. A guard
# at zero had refused four of the six buffers (second try of run r21).
proc corner_worst {} {
    set worst {}
    foreach corner $::env(CORNERS) {
        lappend worst [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]
    }
    return $worst
}
set gate_delay_count 0
foreach pin [get_pins -quiet -hierarchical */ENA] {
    set gate [get_full_name [get_cells -of_objects $pin]]
    for {set count 1} {$count <= 2} {incr count} {
        set slack [get_property $pin slack_max]
        set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
        if {$slack >= 0.0 || $path eq ""
            || ![llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} {
            break
        }
        set before [corner_worst]
        set clock_iterm [sta::sta_to_db_pin [get_pins $gate/CLK]]
        insert_buffer -buffer_cell $::env(GATE_DELAY_CELL) -load_pins [list [get_pins $gate/CLK]] \
            -buffer_name clkbuf_enable_delay_$gate_delay_count \
            -net_name clknet_enable_delay_$gate_delay_count
        set buffer [[[$clock_iterm getNet] getFirstOutput] getInst]
        estimate_parasitics -placement
        set gained [get_property $pin slack_max]
        set keep [expr {$gained > $slack}]
        foreach {setup_before hold_before} $before {setup_after hold_after} [corner_worst] {
            if {$setup_after < $setup_before - 0.05 || $hold_after < min($hold_before, 0.0) - 20.0} {
                set keep 0
            }
        }
        if {!$keep} {
            set in_net [[$buffer findITerm A] getNet]
            set out_net [$clock_iterm getNet]
            $clock_iterm disconnect
            [$buffer findITerm A] disconnect
            $clock_iterm connect $in_net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $out_net
            estimate_parasitics -placement
            puts [format "Gate clock delay: %s buffer %d not kept (enable %.1f ps)" $gate $count $gained]
            break
        }
        incr gate_delay_count
        puts [format "Gate clock delay: %s buffer %s, enable slack %.1f -> %.1f ps" \
            $gate [$buffer getName] $slack $gained]
    }
}
puts "Gate clock delay buffers: $gate_delay_count"

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "Timing repair added [expr {[llength [$block getInsts]] - $count_before}] instances"

# Count the hold buffers in front of macro inputs
set hold_buffers [dict create]
set macro_inputs 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
            continue
        }
        incr macro_inputs
        set net [$iterm getNet]
        while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
            set driver_inst [$driver getInst]
            if {![string match hold* [$driver_inst getName]]} {
                break
            }
            dict set hold_buffers [$driver_inst getName] 1
            set net [[$driver_inst findITerm A] getNet]
        }
    }
}
puts "Hold buffers on $macro_inputs macro inputs: [dict size $hold_buffers]"
report_corner_slack "cts after repair"
report_electrical "cts after repair"

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
