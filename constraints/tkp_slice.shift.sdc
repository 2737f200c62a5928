# tkp_slice in scan shift
source /opt/signoff/sdc.tcl

# Core clock, at the tester's shift rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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

set outside [at_mean_arrival clk]

# Every port at the tester's budget. scan_en is data too: the tester drops it after the last
# shift edge, and it must settle at every SE and SCE pin before the capture edge.
set inputs [get_ports {rst_n smp_* trk_ready rd_ready cfg_valid cfg_data[*] evt_valid evt_accept evt_number[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
