# bbv_top constraints for the mode named in ::constraints_mode

if {![info exists ::constraints_mode] || $::constraints_mode ni {func shift mbist}} {
    error "bbv_top.sdc: set ::constraints_mode to func, shift or mbist"
}
set shift [expr {$::constraints_mode eq "shift"}]

# Clocks
# In shift the register port runs on clk, and reg_clk, which then reaches no register, takes the shift period.
create_clock -name clk -period [expr {$shift ? 40.0 : 7.5}] [get_ports clk]
create_clock -name reg_clk -period [expr {$shift ? 40.0 : 50.0}] [get_ports reg_clk]

# Register port clock
# With test_mode held, exactly one clock passes the port's clock mux, and we name it again at the mux output
# as port_clk. The timer's clock network ignores case analysis and would otherwise give the port both clocks.
set port_mux_output [get_pins u_port_clock.u_mux/X]
if {$shift} {
    create_generated_clock -name port_clk -combinational -source [get_ports clk] $port_mux_output
} else {
    create_generated_clock -name port_clk -combinational -source [get_ports reg_clk] $port_mux_output
}

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# test_mode is a static pin, high only for scan, where it switches the port's clock mux from reg_clk to clk
# and bypasses the reset synchronizers, so every mode holds it at its value.
set_case_analysis $shift [get_ports test_mode]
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

# Sector links
set link_inputs [get_ports {link0_* link1_* link2_* link3_*}]
set_input_delay {*}$outside -min 0.0 $link_inputs
set_input_delay {*}$outside -max 2.8 $link_inputs

# Veto word and cluster summary
set veto_outputs [get_ports {veto_* summary_*}]
set_output_delay {*}$outside -min 0.0 $veto_outputs
set_output_delay {*}$outside -max 3.0 $veto_outputs

# BIST summary
set_output_delay {*}$outside -min 0.0 [get_ports {bist_done bist_fail}]
set_output_delay {*}$outside -max 3.0 [get_ports {bist_done bist_fail}]

# Scan
set scan_budget [expr {$shift ? 10.0 : 3.0}]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]

# Register port
set port_outside [at_mean_arrival port_clk]
set port_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$port_outside -min 0.0 $port_inputs
set_input_delay {*}$port_outside -max 20.0 $port_inputs
set port_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$port_outside -min 0.0 $port_outputs
set_output_delay {*}$port_outside -max 20.0 $port_outputs

# Resets
# Their arrival at the clock edge only marks them as driven, and the bound below replaces it.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock port_clk [get_ports reg_rst_n]
# Both resets assert asynchronously and only their release is timed, through the synchronizers. rst_n also clears
# the port's copy of the core reset, which reaches the port's logic only through a further synchronizer. The
# assertion needs no more than a bound, so we give it two core periods.
set_max_delay 15.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register port handshake
if {!$shift} {
    # From port_clk to clk run only the request synchronizer, the synchronizer of the port's view of the core
    # reset, and the address and write data, which are held from the request until the core copies them after
    # the synchronizer. We bound these to one core period, so the data settles before the synchronized request
    # can take it.
    set_max_delay 7.5 -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks clk]
    # The two clocks are unrelated, so this crossing has no hold check.
    set_false_path -hold -from [get_clocks port_clk] -to [get_clocks clk]
    # From clk to port_clk run only the acknowledge synchronizer and the read data, which is held while the
    # acknowledge is high, so they get the same bound.
    set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks port_clk]
    # The two clocks are unrelated, so this crossing has no hold check.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks port_clk]
}
