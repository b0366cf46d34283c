# Clock tree report on extracted parasitics

# Clock limits in ps. The port window is 5% of the 888.8 ps period.
set slew_limit 60.0
set port_window 44.44
set macro_window 20.0

set failures 0
proc check { ok name detail } {
    upvar #0 failures failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}
proc give_up { name detail } {
    upvar #0 failures failures
    puts "FAIL $name: $detail"
    puts "CLOCK REPORT FAILED ([incr failures])"
    exit 1
}
proc mean { values } {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Load the design at one corner, from the flow's own environment
foreach name {SCRIPTS_DIR PLATFORM_DIR CLOCK_REPORT_DB CLOCK_REPORT_SDC CLOCK_REPORT_CORNER CLOCK_REPORT_SPEF} {
    if {![info exists ::env($name)]} {
        give_up "setup" "$name is not set; run this script through the flow's run target"
    }
}
set db_path $::env(CLOCK_REPORT_DB)
set sdc_path $::env(CLOCK_REPORT_SDC)
foreach path [list $db_path $sdc_path] {
    if {![file exists $path]} {
        give_up "setup" "no file $path"
    }
}
set corner $::env(CLOCK_REPORT_CORNER)
set corner_libs [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
if {![dict exists $corner_libs $corner]} {
    give_up "setup" "corner $corner is none of [dict keys $corner_libs]"
}
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
puts "clock_report: corner $corner"
foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
puts "clock_report: reading $db_path"
if {[file extension $db_path] eq ".def"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
        read_lef $lef
    }
    read_def $db_path
} else {
    read_db $db_path
}
puts "clock_report: reading $sdc_path"
set ::clock_tree_built 1
read_sdc $sdc_path
set_cmd_units -time ps
set block [ord::get_db_block]

# Find the clock source
set clocks [all_clocks]
if {[llength $clocks] != 1} {
    give_up "clock" "expected one clock in the SDC, found [llength $clocks]"
}
set clock_name [get_name [lindex $clocks 0]]
set sources [get_property [lindex $clocks 0] sources]
if {[llength $sources] != 1} {
    give_up "clock" "clock $clock_name has [llength $sources] sources"
}
set source_net [[$block findBTerm [get_full_name [lindex $sources 0]]] getNet]
if {$source_net eq "NULL"} {
    give_up "clock" "clock port [get_full_name [lindex $sources 0]] has no net"
}

# Walk the clock network through buffers, inverters and clock gates
set buffers 0
set gates 0
set sinks 0
set widest 0
set nets [list $source_net]
set seen [dict create]
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
            incr buffers
            set next [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr gates
            set next [[[$iterm getInst] findITerm GCLK] getNet]
        } else {
            incr sinks
            set next NULL
        }
        if {$next ne "NULL"} {
            lappend nets $next
        }
    }
    set widest [expr {max($widest, $loads)}]
}
puts "clock_report: $clock_name reaches $sinks clock sinks through $buffers buffers and inverters\
    and $gates clock gates; the widest clock net has $widest loads"
if {!$buffers} {
    give_up "clock tree" "no clock tree: $clock_name drives its $sinks sinks with no buffer or inverter\
        and a net of $widest loads; give the routed database (6_final.odb)"
}
check 1 "clock tree" "$buffers buffers and inverters, widest net $widest loads"

# Read the extracted parasitics of this corner
set spef_path $::env(CLOCK_REPORT_SPEF)
if {![file exists $spef_path]} {
    give_up "parasitics" "no SPEF $spef_path; run the sign-off (make signoff) or point CLOCK_REPORT_PARASITICS at a run's parasitics folder"
}
puts "clock_report: reading $spef_path"
read_spef $spef_path
set_propagated_clock [all_clocks]

# Sort the clock pins into flip-flops and macros. A tracker macro has a read and a
# write clock, and only one of them is a register clock to the timer, so a macro's
# clock pins are those that the clock network reaches.
set flop_pins {}
foreach pin [all_registers -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        lappend flop_pins $pin
    }
}
set macro_pins {}
set macro_clock_iterms [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} {
            lappend macro_pins $pin
            dict set macro_clock_iterms [sta::sta_to_db_pin $pin] 1
        }
    }
}
if {![llength $flop_pins]} {
    give_up "registers" "no register clock pins found"
}

# Report the register latencies. A register's latency is taken midway between its
# early and late arrival, as the port budgets count it.
set late {}
set early {}
set latency [dict create]
set slews {}
foreach pin $flop_pins {
    set late_arrival [get_property $pin arrival_max_rise]
    set early_arrival [get_property $pin arrival_min_rise]
    lappend late $late_arrival
    lappend early $early_arrival
    dict set latency $pin [expr {($late_arrival + $early_arrival) / 2}]
    lappend slews [get_property $pin slew_max]
}
set late_mean [mean $late]
set early_mean [mean $early]
set latency_mean [mean [dict values $latency]]
puts [format "clock_report: %d flip-flops at %s, late arrival %.1f to %.1f ps (mean %.1f), early %.1f to %.1f ps (mean %.1f), latency mean %.1f ps" \
    [llength $flop_pins] $corner [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $late_mean \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] $early_mean $latency_mean]
set over [llength [lmap slew $slews {expr {$slew > $slew_limit ? 1 : [continue]}}]]
set slowest [lindex $flop_pins [lsearch -exact -real $slews [tcl::mathfunc::max {*}$slews]]]
puts [format "clock_report: flip-flop clock slew at %s mean %.1f ps, worst %.1f ps (%s), %d of %d pins over %.0f ps" \
    $corner [mean $slews] [tcl::mathfunc::max {*}$slews] [get_full_name $slowest] $over [llength $slews] $slew_limit]

# Find the port registers: flip-flops that the phy_* and ctl_* inputs reach, and those
# that drive the phy_* and ctl_* outputs, through logic only
set inputs [get_ports {phy_* ctl_*} -filter "direction==input"]
set outputs [get_ports {phy_* ctl_*} -filter "direction==output"]
set port_flops [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
        [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[get_property $pin is_port]} {
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
        dict set port_flops $inst 1
    }
}
set port_offsets {}
set port_pins {}
foreach pin $flop_pins {
    if {[dict exists $port_flops [sta::sta_to_db_inst [get_cells -of_objects $pin]]]} {
        lappend port_offsets [expr {[dict get $latency $pin] - $latency_mean}]
        lappend port_pins $pin
    }
}
if {![llength $port_offsets]} {
    give_up "port registers" "no flip-flop found on the phy_* and ctl_* ports"
}

# Port-register skew and clock-pin slew are held by sign-off's clock check, so they
# are reported here as figures only. The skew is the largest distance of a port
# register's latency from the mean latency of every flip-flop.
set distances [lmap offset $port_offsets {expr {abs($offset)}}]
set skew [tcl::mathfunc::max {*}$distances]
set farthest [lindex $port_pins [lsearch -exact -real $distances $skew]]
set port_over [llength [lmap distance $distances {expr {$distance > $port_window ? 1 : [continue]}}]]
puts [format "clock_report: %d port registers at %s, latency %+.1f to %+.1f ps against the mean" \
    [llength $port_offsets] $corner [tcl::mathfunc::min {*}$port_offsets] [tcl::mathfunc::max {*}$port_offsets]]
puts [format "clock_report: port-register skew at %s %.1f ps (%s), %d of %d over %.1f ps (figure only)" \
    $corner $skew [get_full_name $farthest] $port_over [llength $port_offsets] $port_window]

# Check every shadow macro clock pin against the register mean, and report the others
set shadow_faults {}
set shadow_count 0
puts "clock_report: macro clock pins against the flip-flop mean (late, early), slew"
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macro_pins] {
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    set master_name [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getName]
    set late_offset [expr {[get_property $pin arrival_max_rise] - $late_mean}]
    set early_offset [expr {[get_property $pin arrival_min_rise] - $early_mean}]
    set slew [get_property $pin slew_max]
    puts [format "clock_report:   %-56s %-18s %+7.1f %+7.1f ps %6.1f ps" \
        [get_full_name $pin] $master_name $late_offset $early_offset $slew]
    if {$master_name ne "fakeram_256x128"} {
        continue
    }
    incr shadow_count
    if {abs($late_offset) > $macro_window || abs($early_offset) > $macro_window || $slew > $slew_limit} {
        lappend shadow_faults [format "%s %+.1f/%+.1f ps, %.1f ps slew" $inst_name $late_offset $early_offset $slew]
    }
}
check [expr {$shadow_count == 16 && ![llength $shadow_faults]}] "shadow macro clocks" [expr {[llength $shadow_faults] \
    ? "[llength $shadow_faults] of $shadow_count more than $macro_window ps from the flip-flop mean or over $slew_limit ps slew:\
        [join [lrange $shadow_faults 0 3] {; }]" \
    : "$shadow_count pins within $macro_window ps of the flip-flop mean, slew at most $slew_limit ps"}]

# Count the hold buffers in front of macro inputs. The resizer names each hold buffer
# hold<number>, and chains of them are followed back through any buffer.
set hold_buffers [dict create]
set held_pins 0
set macro_inputs 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [dict exists $macro_clock_iterms $iterm]} {
            continue
        }
        incr macro_inputs
        set net [$iterm getNet]
        set found 0
        for {set depth 0} {$depth < 64} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            if {[regexp {(^|/)hold[0-9]+$} [[$driver getInst] getName]]} {
                dict set hold_buffers [[$driver getInst] getName] 1
                set found 1
            }
            set net [[[$driver getInst] findITerm A] getNet]
            if {$net eq "NULL"} {
                break
            }
        }
        incr held_pins $found
    }
}
puts "clock_report: [dict size $hold_buffers] hold buffers in front of $held_pins of $macro_inputs macro input pins"

puts [expr {$failures ? "CLOCK REPORT FAILED ($failures)" : "CLOCK REPORT PASSED"}]
exit [expr {$failures ? 1 : 0}]
