# times in ps, loads in fF

# test clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan chains shift
set_case_analysis 1 [get_ports scan_en]
# reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# both resets are held released while the chains shift
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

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

# every port gets a fifth of the test period on each side, the ring ports against the ring clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
# Chain 31 holds the ring clock's flops, so its scan ports count against that clock.
set core_scan_in [lsearch -all -inline -not [get_ports scan_in*] [get_ports {scan_in[31]}]]
set core_scan_out [lsearch -all -inline -not [get_ports scan_out*] [get_ports {scan_out[31]}]]
set core_inputs [concat [get_ports -filter "direction == input" {rst_n scan_en test_mode req_* ret_* miss_* fill_*}] $core_scan_in]
set core_outputs [concat [get_ports -filter "direction == output" {req_* ret_* miss_* fill_*}] $core_scan_out]
set_input_delay {*}$outside -max 2000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 2000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set_input_delay {*}$ring_outside -max 2000 [get_ports {ring_in_* ring_rst_n scan_in[31]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_* ring_rst_n scan_in[31]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {ring_out_* scan_out[31]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_* scan_out[31]}]

# The crossings between the two clocks are the ring handshake of functional mode, through two-flop
# synchronizers, and no scan chain mixes the clocks, so the crossings keep their functional bound.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# the handshake crossing from the ring to the core, bounded as above
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The two test clocks come from separate ports with no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# no hold check from the ring clock to the core clock, see above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
