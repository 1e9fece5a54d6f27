# test clock
create_clock -name clk_test -period 10.0 [get_ports clk_test]
set_clock_uncertainty -setup 0.300 [get_clocks clk_test]
set_clock_uncertainty -hold 0.050 [get_clocks clk_test]

# shift mode, root muxes on clk_test
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# the tester holds clk_core and clk_reg low in shift, and the root muxes deselect them anyway
set_case_analysis 0 [get_ports {clk_core clk_reg}]

# test_mode stops the bank gate, so the read registers take a held word and are timed in func only

proc clock_gate_output {pattern} {
  set gates [get_cells -filter "ref_name =~ sg13g2_*lgcp_*" $pattern]
  if {[llength $gates] != 1} {
    error "$pattern matches [llength $gates] clock gates"
  }
  return [get_pins -of_objects $gates -filter "direction == output"]
}

# group clocks
# each group gate passes one clk_test pulse in four, group g rising at 10g ns. The clocks sit
# on the gate outputs behind the core root mux, so no mux pin carries a generated clock, and
# the gates have no arc from their enable, so the latency is traced through the clock pin only.
# The register-domain gate opens with group 3 and shares its clock
create_generated_clock -name clk_shift0 -source [get_ports clk_test] -master_clock clk_test \
  -edges {1 2 9} [clock_gate_output *group?0?.gate.*]
create_generated_clock -name clk_shift1 -source [get_ports clk_test] -master_clock clk_test \
  -edges {3 4 11} [clock_gate_output *group?1?.gate.*]
create_generated_clock -name clk_shift2 -source [get_ports clk_test] -master_clock clk_test \
  -edges {5 6 13} [clock_gate_output *group?2?.gate.*]
create_generated_clock -name clk_shift3 -source [get_ports clk_test] -master_clock clk_test \
  -edges {7 8 15} [concat [clock_gate_output *group?3?.gate.*] [clock_gate_output *reg_gate.*]]
set_clock_uncertainty -setup 1.200 [get_clocks clk_shift*]
set_clock_uncertainty -hold 0.050 [get_clocks clk_shift*]

# paths between groups stay timed as paths between related clocks, 10 ns apart at the
# tightest. No chain crosses groups, so only functional paths join them, and scan_en
# deselects those at every flop

source [file join [file dirname [info script]] common.tcl]
source /opt/signoff/sdc.tcl

# scan chains, chain c on the clock of group c / 4
foreach group {0 1 2 3} {
  set outside [at_mean_arrival clk_shift$group]
  set inputs {}
  set outputs {}
  for {set chain [expr {4 * $group}]} {$chain < 4 * $group + 4} {incr chain} {
    lappend inputs "scan_in\[$chain\]"
    lappend outputs "scan_out\[$chain\]"
  }
  set_input_delay {*}$outside -max 16.0 [get_ports $inputs]
  set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
  set_output_delay {*}$outside -max 16.0 [get_ports $outputs]
  set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
}

# group-0 marker
set outside [at_mean_arrival clk_shift0]
set_output_delay {*}$outside -max 16.0 [get_ports scan_phase]
set_output_delay {*}$outside -min 0.0 [get_ports scan_phase]

# resets
# in test mode both reset ports drive their reset nets directly, past the synchronizers.
# They are bounded like asynchronous inputs by one clk_test period and removal is not
# checked. The input delay only gives the bound a clock
set_input_delay 0.0 -clock clk_test [get_ports {rst_core_n rst_reg_n}]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# functional ports
# the streams and AXI4-Lite carry no traffic in shift. They are bounded like asynchronous
# ports by one clk_test period and their hold is not checked. The port delays only give the
# bound a clock
set idle_inputs [get_ports -filter "direction == input" {video_* refill_* score_* det_* s_axil_*}]
set idle_outputs [get_ports -filter "direction == output" {video_* refill_* score_* det_* s_axil_*}]
set_input_delay 0.0 -clock clk_test $idle_inputs
set_output_delay 0.0 -clock clk_test $idle_outputs
set_max_delay 10.0 -ignore_clock_latency -from $idle_inputs
set_max_delay 10.0 -ignore_clock_latency -to $idle_outputs
set_false_path -hold -from $idle_inputs
set_false_path -hold -to $idle_outputs
