# Portofino-PEX functional mode

# Define the core clock
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical timing view, so they are derated by 10%.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Hold the test controls
# scan_mode is held low in functional use, which selects the synchronized reset.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is held low in functional use. The flow sets SCAN_ENABLE_FREE to leave it
# free, so that placement and repair also see the shift paths and fix their hold.
if {![info exists ::env(SCAN_ENABLE_FREE)] || !$::env(SCAN_ENABLE_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
}

# Set drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budget the south edge, PHY adapter
set phy_inputs [get_ports {phy_cmd_ready phy_wr_ready phy_rd_valid phy_rd_data[*] phy_rd_id[*]
    phy_rsp_valid phy_rsp_event[*]}]
set phy_outputs [get_ports {phy_cmd_valid phy_cmd_data[*] phy_wr_valid phy_wr_data[*]
    phy_rd_ready phy_rsp_ready}]
set_input_delay {*}$outside -max 355 $phy_inputs
set_input_delay {*}$outside -min 0 $phy_inputs
set_output_delay {*}$outside -max 355 $phy_outputs
set_output_delay {*}$outside -min 0 $phy_outputs

# Budget the north edge, control link
set ctl_inputs [get_ports {ctl_in_valid ctl_in_data[*] ctl_out_ready}]
set ctl_outputs [get_ports {ctl_in_ready ctl_out_valid ctl_out_data[*] ctl_check_valid ctl_check_fail}]
set_input_delay {*}$outside -max 490 $ctl_inputs
set_input_delay {*}$outside -min 0 $ctl_inputs
set_output_delay {*}$outside -max 490 $ctl_outputs
set_output_delay {*}$outside -min 0 $ctl_outputs

# Bound the west edge, scan
# The scan ports have no budget in functional use, so each keeps a bound of one
# period instead, from scan_in to its first flip-flop and from the last flip-flop to
# scan_out. Their hold is checked in the shift mode.
set_max_delay -ignore_clock_latency 888.8 -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency 888.8 -to [get_ports {scan_out[*]}]
# The flow, which leaves scan_en free, also times the scan ports from the clock edge,
# so that the enable tree is built and the shift paths are repaired with the rest.
# Their hold is kept in this mode, because shift holds scan_en high, and OpenSTA then
# passes no clock through the gates to the first flip-flop of most chains.
if {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)} {
    set_input_delay {*}$outside 0 [get_ports {scan_en scan_in[*]}]
    set_output_delay {*}$outside 0 [get_ports {scan_out[*]}]
} else {
    set_false_path -hold -from [get_ports {scan_in[*]}]
    set_false_path -hold -to [get_ports {scan_out[*]}]
}

# Bound the reset
# rst_n is asynchronous to clk and is taken only by the reset synchronizer. Its wire
# is bounded to one period, and hold is left to the synchronizer. The zero input delay
# only marks the port as driven, and the bound replaces the clock's requirement.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 888.8 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
