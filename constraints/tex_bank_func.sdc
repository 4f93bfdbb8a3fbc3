# times in ps, loads in fF

# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# no scan shift in functional mode
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they take twice the cell derate
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival at the bank's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset, from the last register of the reset tree at the top
set_input_delay {*}$outside -max 150 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# lookup interface, from the dispatch registers beside the bank
set lookup_inputs [get_ports -filter "direction == input" lookup_*]
set_input_delay {*}$outside -max 150 $lookup_inputs
set_input_delay {*}$outside -min 0 $lookup_inputs
set_output_delay {*}$outside -max 784 [get_ports lookup_credit]
set_output_delay {*}$outside -min 0 [get_ports lookup_credit]

# lockstep advance: adv_ready leaves a register, the top ands the four banks and returns adv_pop
set_output_delay {*}$outside -max 784 [get_ports adv_ready]
set_output_delay {*}$outside -min 0 [get_ports adv_ready]
set_input_delay {*}$outside -max 400 [get_ports adv_pop]
set_input_delay {*}$outside -min 0 [get_ports adv_pop]

# texel return, registered on both sides
set_output_delay {*}$outside -max 784 [get_ports texel_*]
set_output_delay {*}$outside -min 0 [get_ports texel_*]

# miss requests to the arbiter, whose grant comes back as miss_ready
set miss_outputs [get_ports -filter "direction == output" miss_*]
set_output_delay {*}$outside -max 784 $miss_outputs
set_output_delay {*}$outside -min 0 $miss_outputs
set_input_delay {*}$outside -max 300 [get_ports miss_ready]
set_input_delay {*}$outside -min 0 [get_ports miss_ready]

# fill beats, from the fill queue registers at the top
set fill_inputs [get_ports fill_*]
set_input_delay {*}$outside -max 150 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs

# scan ports carry no data in this mode, so they get half a period on each side
set_input_delay {*}$outside -max 450 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
