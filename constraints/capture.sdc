# core clock
create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# register clock, rising with every second clk_core edge
create_clock -name clk_reg -period 17.39 -waveform {0 8.695} [get_ports clk_reg]
set_clock_uncertainty -setup 0.522 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.050 [get_clocks clk_reg]

# clk_reg may rise up to 150 ps before or after its clk_core edge at the pins
set_clock_latency -source -early -0.150 [get_clocks clk_reg]
set_clock_latency -source -late 0.150 [get_clocks clk_reg]

# capture mode, every group on the functional clocks
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# test_mode stops the bank gate, so the read registers take a held word and are timed in func only

# the root muxes select clk_core and clk_reg, so clk_test reaches nothing whether it runs or not
set_case_analysis 0 [get_ports clk_test]

source [file join [file dirname [info script]] common.tcl]
source /opt/signoff/sdc.tcl

# streams
set outside [at_mean_arrival clk_core]
set stream_inputs [get_ports -filter "direction == input" {video_* refill_* score_* det_*}]
set stream_outputs [get_ports -filter "direction == output" {video_* refill_* score_* det_*}]
set_input_delay {*}$outside -max 3.5 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 3.5 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# register interface
set outside [at_mean_arrival clk_reg]
set register_inputs [get_ports -filter "direction == input" s_axil_*]
set register_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$outside -max 8.7 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 8.7 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# resets
# in test mode both reset ports drive their reset nets directly, past the synchronizers.
# They are bounded like asynchronous inputs by one core period and removal is not checked.
# The input delay only gives the bound a clock
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# scan
# scan_in reaches only scan data pins, which scan_en deselects here, so its value times nothing
set_case_analysis 0 [get_ports scan_in*]

# the tester reads scan_out and scan_phase in shift only, so in capture they are bounded like
# asynchronous outputs and their hold is not checked. The output delay only gives the bound a clock
set_output_delay 0.0 -clock clk_core [get_ports {scan_out* scan_phase}]
set_max_delay 8.695 -ignore_clock_latency -to [get_ports {scan_out* scan_phase}]
set_false_path -hold -to [get_ports {scan_out* scan_phase}]
