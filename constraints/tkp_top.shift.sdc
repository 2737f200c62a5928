# tkp_top in scan shift
source /opt/signoff/sdc.tcl

# Core and link clocks, both at the tester's shift rate
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name link_clk -period 40.0 [get_ports link_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk link_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk link_clk}]

# The tester drives reset directly
set_case_analysis 1 [get_ports test_mode]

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

# Core domain ports and chains 0 to 18
set core_inputs [get_ports -filter {full_name != scan_in[19]} {smp* cmd_* scan_in[*]}]
set core_outputs [get_ports -filter {full_name != scan_out[19]} {trg_* scan_out[*]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Link domain ports and chain 19
set link_inputs [get_ports {ro_ready scan_in[19]}]
set link_outputs [get_ports {ro_valid ro_data[*] ro_last scan_out[19]}]
set_input_delay {*}$link -max 10.0 $link_inputs
set_input_delay {*}$link -min 0.0 $link_inputs
set_output_delay {*}$link -max 10.0 $link_outputs
set_output_delay {*}$link -min 0.0 $link_outputs

# Scan enable, launched by the tester and read by the flops of both domains. It must settle at
# every SE and SCE pin between the last shift edge and the capture edge.
foreach clock [list $core $link] {
  set_input_delay {*}$clock -max 10.0 -add_delay [get_ports scan_en]
  set_input_delay {*}$clock -min 0.0 -add_delay [get_ports scan_en]
}
# The tester times scan_en against each clock on its own. Launched on one clock and read on the
# other, it must still settle within the shift period, which replaces the crossings' 8 ns here.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks link_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks link_clk] -through [get_ports scan_en] -to [get_clocks clk]

# Resets
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$link 0.0 [get_ports link_rst_n]
# rst_n is asynchronous and reaches every core register in test mode: bound it by one core period
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# link_rst_n is asynchronous and reaches every link register in test mode: bound it by one link period
set_max_delay 8.0 -ignore_clock_latency -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]

# Crossings go through the Gray-coded FIFO and two-stage synchronizers: bound them, with no hold check
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks link_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk]
