# After global routing

source [file join [file dirname [info script]] corner_slack.tcl]

# Read the constraints again on the global routes, then repair
# The port budgets count from a register at the registers' mean clock arrival, which
# the constraints pick when they are read. The clock stage read them on placement
# estimates before its repair, and on the global routes of run r22 that register came
# 24.5 ps after the mean at the slow corner: the repair then saw setup at -38.8 ps on
# the control link inputs, where the constraints read again gave -10.0 ps. So the flow
# skips its own repair at this stage (SKIP_INCREMENTAL_REPAIR) and repairs here, on
# the constraints read again, as sign-off reads them.
report_corner_slack "global route before repair"
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -global_routing
report_corner_slack "global route constraints read again"
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# Report slack on the global routes
report_corner_slack "global route"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Save the routing congestion map
proc save_congestion_map { path } {
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::fit
    save_image -resolution 0.1 $path
}
gui::show "save_congestion_map $::env(REPORTS_DIR)/5_1_grt_congestion.png" false
puts "Wrote $::env(REPORTS_DIR)/5_1_grt_congestion.png"
