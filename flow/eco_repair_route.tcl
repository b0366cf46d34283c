# Timing ECO detailed route

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set eco_start [clock seconds]
# The repair round writes 6_0_eco_global_route, the mend round 6_0_mend_global_route
set stem $::env(ECO_ROUTE_STEM)
log_cmd read_db $::env(RESULTS_DIR)/$stem.odb
set block [ord::get_db_block]
log_cmd read_guides $::env(RESULTS_DIR)/$stem.guide

# Route every signal net afresh along the global route's guides
# In run r17 the route that kept the untouched nets' wires stopped twice in its third
# pass on DRT-1231 at the scan inputs of untouched flip-flops, whose kept wires end on
# access points of the frozen route's pin access. A whole-block route from the guides
# costs no more than those passes (each was a whole-die pass of about 35 minutes), and
# the frozen route, from the same guides, finished with no violation.
if {$::env(ECO_ROUTE_FRESH)} {
    set freed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr freed
        }
    }
    puts "ECO detailed route: $freed signal nets unrouted to route from their guides"
}

# Route in detail
# DRT-1231 (a pin without an access point) can stop an ECO route on nets that were
# not edited. Their wires are destroyed too and the route is run again.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set route_log $::env(LOG_DIR)/6_0_eco_detailed_route.log
set route_start [clock seconds]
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
    set blocked [dict create]
    foreach line [lsearch -all -inline $lines {*DRT-1231*}] {
        foreach word [regexp -all -inline {[^\s,;:()]+} $line] {
            if {![regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
                continue
            }
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                continue
            }
            # Free the pins around the failing one too, because run r17 stopped on the
            # next flip-flop of the same row after its first retry.
            set box [$inst getBBox]
            set reach [expr {int($::env(ECO_ROUTE_FREE_UM) * [$block getDbUnitsPerMicron])}]
            foreach other [$block getInsts] {
                set other_box [$other getBBox]
                if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
                    [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
                    continue
                }
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
                        dict set blocked [$net getName] $net
                    }
                }
            }
        }
    }
    if {$attempt >= 3 || [dict size $blocked] == 0} {
        error "detailed route failed on attempt $attempt: $message"
    }
    puts "ECO detailed route attempt $attempt stopped on DRT-1231, unrouting [dict size $blocked] nets"
    dict for {name net} $blocked {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
close $status
set report [open $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts [format "ECO detailed route: %.1f min, %d attempts, peak memory %.1f GB, %d violations" \
    [expr {([clock seconds] - $route_start) / 60.0}] $attempt [expr {$peak_kb / 1048576.0}] $violations]
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} {
    error "ECO left unrouted nets"
}

# Connect supplies and write the repaired database
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$stem.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts [format "ECO route finished in %.1f min" [expr {([clock seconds] - $eco_start) / 60.0}]]
