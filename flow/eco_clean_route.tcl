# Timing ECO: route the whole block in detail with every wire kept
#
# The held route (flow/eco_held_route.py) leaves markers of corner spacing and
# end-of-line rules between its new wires and the held ones, which the router did not
# check against special wires. Here every net is ordinary again and keeps its wire,
# and the router's own checks find and repair those markers. The router keeps the
# wires where it finds no violation, so only the nets at a marker move.
# ECO_CLEAN_IN names the held route's database in RESULTS_DIR, and the result is
# written as 6_1_fill.odb with its constraints.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
set clean_start [clock seconds]
log_cmd read_db $::env(RESULTS_DIR)/$::env(ECO_CLEAN_IN).odb
set block [ord::get_db_block]
log_cmd read_guides $::env(ECO_CLEAN_GUIDE)

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_clean_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_clean_maze.log -droute_end_iter 64 -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# DRT-1231 (a pin without an access point) stopped this route in run r24 at a pin
# whose kept wire ends where the new pin access has no point. The wires of every net
# on the cells within ECO_ROUTE_FREE_UM of such a pin are taken off and the route runs
# again, at most three times.
set route_log $::env(LOG_DIR)/6_0_eco_clean_detailed_route.log
for {set attempt 1} {1} {incr attempt} {
    utl::teeFileBegin $route_log
    set failed [catch {detailed_route {*}$route_args} message]
    utl::teeFileEnd
    if {!$failed} {
        break
    }
    set stream [open $route_log]
    set lines [split [read $stream] \n]
    close $stream
    set freed [dict create]
    set reach [expr {int($::env(ECO_ROUTE_FREE_UM) * [$block getDbUnitsPerMicron])}]
    foreach line [lsearch -all -inline $lines {*DRT-1231*}] {
        if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $line -> inst_name pin_name]} {
            continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
                [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
                continue
            }
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    dict set freed [$net getName] $net
                }
            }
        }
    }
    if {$attempt >= 3 || [dict size $freed] == 0} {
        error "ECO clean route failed on attempt $attempt: $message"
    }
    puts "ECO clean route attempt $attempt stopped on DRT-1231, unrouting [dict size $freed] nets"
    dict for {name net} $freed {
        odb::dbWire_destroy [$net getWire]
    }
}

set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
close $status
set report [open $::env(REPORTS_DIR)/6_0_eco_clean_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts [format "ECO clean route: %.1f min, %d attempts, peak memory %.1f GB, %d violations" \
    [expr {([clock seconds] - $clean_start) / 60.0}] $attempt [expr {$peak_kb / 1048576.0}] $violations]
if {$violations} {
    error "ECO clean route left $violations violations"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_clean_antennas.log
if {![design_is_routed]} {
    error "ECO clean route left unrouted nets"
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_CLEAN_IN).sdc $::env(RESULTS_DIR)/6_1_fill.sdc
