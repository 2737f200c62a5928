# tkp_top in functional mode
source /opt/signoff/sdc.tcl

# Core and link clocks
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name link_clk -period 8.0 [get_ports link_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk link_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk link_clk}]

# Scan shift and the reset bypass are held off in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set core [at_mean_arrival clk]
set link [at_mean_arrival link_clk]

# Samples
set_input_delay {*}$core -max 3.3 [get_ports smp*]
set_input_delay {*}$core -min 0.0 [get_ports smp*]

# Command stream
set_input_delay {*}$core -max 4.2 [get_ports cmd_*]
set_input_delay {*}$core -min 0.0 [get_ports cmd_*]

# Trigger word
set_output_delay {*}$core -max 4.6 [get_ports trg_*]
set_output_delay {*}$core -min 0.0 [get_ports trg_*]

# Readout link
set readout [get_ports {ro_valid ro_data[*] ro_last}]
set_output_delay {*}$link -max 3.2 $readout
set_output_delay {*}$link -min 0.0 $readout
set_input_delay {*}$link -max 3.2 [get_ports ro_ready]
set_input_delay {*}$link -min 0.0 [get_ports ro_ready]

# Resets
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$link 0.0 [get_ports link_rst_n]
# rst_n is asynchronous: it must reach its synchronizer within one core period
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# link_rst_n is asynchronous: it must reach its synchronizer within one link period
set_max_delay 8.0 -ignore_clock_latency -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]

# Scan enable, timed only while the flow's repairs free it. Launched at the clock edge and held to
# a core period, the tree that meets this meets the shift mode's 40 ns too, and it gets the same
# hold repair. At 2 ns the branches through the outer slices' own trees missed by 1.1 ns after
# the clock tree, and the repair spent its passes on them (run R22). Its paths into the other
# domain fall under the crossings' bound below.
foreach clock [list $core $link] {
  set_input_delay {*}$clock -max 0.0 -add_delay [get_ports scan_en]
  set_input_delay {*}$clock -min 0.0 -add_delay [get_ports scan_en]
}

# Scan ports, with a clock each for completeness
set link_scan_in [get_ports {scan_in[19]}]
set link_scan_out [get_ports {scan_out[19]}]
set core_scan_in [get_ports -filter {full_name != scan_in[19]} {scan_in[*]}]
set core_scan_out [get_ports -filter {full_name != scan_out[19]} {scan_out[*]}]
set_input_delay {*}$core 0.0 $core_scan_in
set_input_delay {*}$link 0.0 $link_scan_in
set_output_delay {*}$core 0.0 $core_scan_out
set_output_delay {*}$link 0.0 $link_scan_out
# With scan_en at 0 no flop takes its scan input, and scan_out carries nothing that is used
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Crossings go through the Gray-coded FIFO and two-stage synchronizers: bound them, with no hold check
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks link_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk]
