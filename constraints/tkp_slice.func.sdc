# tkp_slice in functional mode
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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

set outside [at_mean_arrival clk]

# Samples
set samples [get_ports {smp_valid smp_data[*] smp_pad[*] smp_bin[*]}]
set_input_delay {*}$outside -max 3.7 $samples
set_input_delay {*}$outside -min 0.0 $samples

# Ready, configuration and decisions from the top
set from_top [get_ports {trk_ready rd_ready cfg_valid cfg_data[*] evt_valid evt_accept evt_number[*]}]
set_input_delay {*}$outside -max 6.0 $from_top
set_input_delay {*}$outside -min 0.0 $from_top

# Reset from the distribution register in the bus strip right below the slice's reset pin
set_input_delay {*}$outside -max 2.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Tracklets, readout words, register replies and slot state, valid 2.0 ns after the clock
set to_top [get_ports {trk_valid trk_data[*] trk_last rd_valid rd_data[*] rd_last cfg_rvalid cfg_rdata[*] evt_full}]
set_output_delay {*}$outside -max 6.333 $to_top
set_output_delay {*}$outside -min 0.0 $to_top

# Scan enable, timed only while the flow's repairs free it. Held to a core period, the tree that
# meets this meets the shift mode's 40 ns too, and it gets the same hold repair.
set_input_delay {*}$outside -max 2.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# Scan chains, timed like the other ports from the top
set_input_delay {*}$outside -max 6.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 6.333 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
