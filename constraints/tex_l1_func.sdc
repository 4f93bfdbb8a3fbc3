# times in ps, loads in fF

# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# no scan shift in functional mode
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the descriptor and border memories have a typical view only, so they take twice the cell derate
set memories [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival of each clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# request interface
set request_inputs [get_ports -filter "direction == input" req_*]
set_input_delay {*}$outside -max 360 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 360 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# return interface
set return_outputs [get_ports -filter "direction == output" ret_*]
set_output_delay {*}$outside -max 320 $return_outputs
set_output_delay {*}$outside -min 0 $return_outputs
set_input_delay {*}$outside -max 320 [get_ports ret_ready]
set_input_delay {*}$outside -min 0 [get_ports ret_ready]

# miss interface
set miss_outputs [get_ports -filter "direction == output" miss_*]
set_output_delay {*}$outside -max 500 $miss_outputs
set_output_delay {*}$outside -min 0 $miss_outputs
set_input_delay {*}$outside -max 500 [get_ports miss_ready]
set_input_delay {*}$outside -min 0 [get_ports miss_ready]

# fill interface
set fill_inputs [get_ports -filter "direction == input" fill_*]
set_input_delay {*}$outside -max 450 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 450 [get_ports fill_credit]
set_output_delay {*}$outside -min 0 [get_ports fill_credit]

# register ring
set_input_delay {*}$ring_outside -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Scan ports carry no data in this mode. The banks' chains cross the die between these pins and the
# banks' own scan ports, which take half a period each, so these pins take 100 ps and leave the wire the rest.
# chain 31 holds the ring clock's flops, so its ports count against that clock
set core_scan_in [lsearch -all -inline -not [get_ports scan_in*] [get_ports {scan_in[31]}]]
set core_scan_out [lsearch -all -inline -not [get_ports scan_out*] [get_ports {scan_out[31]}]]
set_input_delay {*}$outside -max 100 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 100 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 100 [get_ports {scan_in[31]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$ring_outside -max 100 [get_ports {scan_out[31]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[31]}]

# Resets are asserted at any time and released through a synchronizer in their own domain. Their paths
# are bounded below with the clock latency left out, so these delays count from the clock's edge at its
# port: taken from the registers' mean arrival, they would add the whole tree's insertion to each path.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]

# The core reset is asynchronous and only reaches the first two stages of its synchronizer, which take
# one core period to settle, so its path is bounded by that period and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the asynchronous core reset, see above
set_false_path -hold -from [get_ports rst_n]
# The ring reset reaches only its synchronizer in the ring node, bounded and without hold like the core reset.
set_max_delay 909 -ignore_clock_latency -from [get_ports ring_rst_n]
# no hold check on the asynchronous ring reset, see above
set_false_path -hold -from [get_ports ring_rst_n]

# The ring node and the core exchange accesses by a four-phase handshake whose address and data are held
# stable while the request is up, and whose request and acknowledge pass through two-flop synchronizers.
# Each crossing is bounded to one core period so that the held fields settle before the far side samples.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the handshake crossing from the ring to the core, bounded as above
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold check from the ring clock to the core clock, see above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
