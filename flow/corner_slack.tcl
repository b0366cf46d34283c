# Slack and electrical checks by corner

# Print worst and total negative slack, setup and hold, at each corner.
proc report_corner_slack { stage } {
    foreach corner $::env(CORNERS) {
        set setup_worst [sta::worst_slack -max -scene $corner]
        set setup_total [sta::total_negative_slack -max -scene $corner]
        set hold_worst [sta::worst_slack -min -scene $corner]
        set hold_total [sta::total_negative_slack -min -scene $corner]
        puts [format "%s %s: setup worst %.1f ps total %.1f ps, hold worst %.1f ps total %.1f ps" \
            $stage $corner $setup_worst $setup_total $hold_worst $hold_total]
    }
}

# Print the largest fanout below each named port, through buffers and inverters
proc report_high_fanout_ports { ports } {
    set block [ord::get_db_block]
    foreach port $ports {
        set buffers 0
        set widest 0
        set pending [list [[$block findBTerm $port] getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                incr loads
                set master_name [[[$iterm getInst] getMaster] getName]
                if {[regexp {^(BUF|INV)} $master_name]} {
                    incr buffers
                    lappend pending [[[$iterm getInst] findITerm Y] getNet]
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        puts "Port $port: $buffers buffers and inverters below it, largest fanout $widest"
    }
}

# Print slew, capacitance and fanout violations at each corner
proc report_electrical { stage } {
    foreach corner $::env(CORNERS) {
        set counts {}
        foreach check {max_slew max_capacitance max_fanout} {
            set file [file join $::env(REPORTS_DIR) "electrical_${check}_$corner.rpt"]
            report_check_types -scenes $corner -violators -$check > $file
            set stream [open $file]
            lappend counts [regexp -all -line {\(VIOLATED\)} [read $stream]]
            close $stream
        }
        puts [format "%s %s: %d slew, %d capacitance and %d fanout violations" $stage $corner {*}$counts]
    }
    puts [format "%s, all corners: %d slew, %d capacitance and %d fanout violations" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
}
