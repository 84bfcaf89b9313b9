# bbv_sector constraints for the mode named in ::constraints_mode

if {![info exists ::constraints_mode] || $::constraints_mode ni {func shift mbist}} {
    error "bbv_sector.sdc: set ::constraints_mode to func, shift or mbist"
}
set shift [expr {$::constraints_mode eq "shift"}]

# Core clock
create_clock -name clk -period [expr {$shift ? 40.0 : 7.5}] [get_ports clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# scan_en stays high for the whole of a shift and low in functional and MBIST operation.
set_case_analysis $shift [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports *]
set_max_fanout 8 [current_design]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Link, with the top's 2.8 ns and 0.5 ns for its input buffer
set link_inputs [get_ports {link_data* link_valid link_start}]
set_input_delay {*}$outside -min 0.0 $link_inputs
set_input_delay {*}$outside -max 3.3 $link_inputs

# Edge exchange with the neighbouring sectors
# Every partition port is registered. A partition keeps 2.0 ns beside its
# input pins and 1.5 ns beside its outputs, which leaves the top's wire 4.0 ns
# for the longest route, the 2.8 mm wrap from sector 3 to sector 0. These
# inputs come from a register in another partition or in the top, through
# two port buffers, so they never change sooner than 0.15 ns after the clock.
set edge_inputs [get_ports {edge_prev_in_* edge_next_in_*}]
set_input_delay {*}$outside -min 0.15 $edge_inputs
set_input_delay {*}$outside -max 5.5 $edge_inputs
set edge_outputs [get_ports {edge_prev_out_* edge_next_out_*}]
set_output_delay {*}$outside -min 0.0 $edge_outputs
set_output_delay {*}$outside -max 6.0 $edge_outputs

# Settings, configuration bus and BIST control from the top
# These come straight from the top's registers, whose fast-corner clock-to-Q at
# a light load is about 0.113 ns. The minimum keeps 0.03 ns of that for a
# driving register clocked ahead of the top's mean arrival.
set control_inputs [get_ports {run_enable threshold* cfg_req cfg_write cfg_addr* cfg_wdata* bist_start}]
set_input_delay {*}$outside -min 0.08 $control_inputs
set_input_delay {*}$outside -max 5.5 $control_inputs

# Clusters, map pulses, configuration answers and BIST results to the top
set east_outputs [get_ports {map_start map_end clus_* cfg_ack cfg_rdata* bist_done bist_fail}]
set_output_delay {*}$outside -min 0.0 $east_outputs
set_output_delay {*}$outside -max 6.0 $east_outputs

# Core reset, released by the top's synchronizer
# The top gets 3.5 ns to bring it from the south band, and our reset tree the rest of the period.
set_input_delay {*}$outside -min 0.15 [get_ports rst_n]
set_input_delay {*}$outside -max 3.5 [get_ports rst_n]

# Scan, the top's budget at its south edge and 2 ns for its wire
set scan_budget [expr {$shift ? 12.0 : 5.0}]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
