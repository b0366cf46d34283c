# ECO detailed route: the byte-lane mask ECO's, and the flow's mend round when it routes
# from the guides. ECO_ROUTE_STEM names the global route's database and guides in
# ECO_RESULTS (eco_global_route by default).

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set route_stem eco_global_route
if {[info exists ::env(ECO_ROUTE_STEM)]} {
    set route_stem $::env(ECO_ROUTE_STEM)
}
read_db $::env(ECO_RESULTS)/$route_stem.odb
read_sdc $::env(ECO_START_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_thread_count $::env(ECO_THREADS)
set report_dir $::env(ECO_REPORTS)

# Start only with room beside the other jobs on the machine
set meminfo [open /proc/meminfo]
regexp {MemAvailable:\s+(\d+)} [read $meminfo] -> available_kb
close $meminfo
set available_gb [expr {$available_kb / 1048576.0}]
if {$available_gb < $::env(ECO_ROUTE_MEMORY_GB)} {
    error [format "eco: %.1f GB available, under the %s GB that the detailed route needs" \
        $available_gb $::env(ECO_ROUTE_MEMORY_GB)]
}

# Fill the cleared rows again ahead of the router, as the flow does, so that the router
# sees the decap cells' M1
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
check_placement

# With ECO_ROUTE_FRESH at 1, every signal net is routed from its guide. The router takes
# the kept wires in as its first solution and still passes over the whole die in each of
# its first iterations (about 35 minutes each in the timing ECO's run r17), and that run
# stopped twice on DRT-1231 at untouched pins whose kept wires it would not accept.
if {$::env(ECO_ROUTE_FRESH)} {
    set freed 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr freed
        }
    }
    puts "eco: $freed signal nets unrouted to route from their guides"
}

# Route on the incremental global route's guides
read_guides $::env(ECO_RESULTS)/$route_stem.guide
set route_start [clock seconds]
detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $route_start}] s"
check_antennas -report_file $report_dir/eco_antennas.log

# Tie the supplies
global_connect
write_db $::env(ECO_RESULTS)/6_1_fill.odb
file copy -force $::env(ECO_START_SDC) $::env(ECO_RESULTS)/6_1_fill.sdc
