# Buyo-CFR, functional mode (ps, fF)

# Compute clock
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM view is typical only, so it takes 10% either way: its delays
# 0.90 early and 1.10 late, and its setup and hold checks 1.10 on both sides,
# which raises each requirement at its pins from 50 ps to 55 ps at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x32]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Samples from the upconverter
set sample_in [get_ports {in_valid in_i[*] in_q[*]}]
set_input_delay {*}$outside -max 290 $sample_in
set_input_delay {*}$outside -min 0 $sample_in

# Samples to predistortion
set sample_out [get_ports {out_valid out_i[*] out_q[*]}]
set_output_delay {*}$outside -max 320 $sample_out
set_output_delay {*}$outside -min 0 $sample_out

# Packet channel
set packet_in [get_ports {pkt_in_valid pkt_in_data[*] pkt_in_last pkt_out_ready}]
set packet_out [get_ports {pkt_in_ready pkt_out_valid pkt_out_data[*] pkt_out_last}]
set_input_delay {*}$outside -max 390 $packet_in
set_input_delay {*}$outside -min 0 $packet_in
set_output_delay {*}$outside -max 390 $packet_out
set_output_delay {*}$outside -min 0 $packet_out

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 290 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 320 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Asynchronous reset
# rst_n is asynchronous to clk and reaches only the asynchronous set of the
# reset synchronizer, which releases on the clock. The bound keeps its wire
# short; a hold check has no meaning for an asynchronous assertion.
set_max_delay -ignore_clock_latency 300 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
