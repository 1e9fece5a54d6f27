source [file dirname [info script]]/setup.tcl
load_block $build/4_pdn.odb

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# constraints
# A name in the SDC that matches nothing would drop its constraint without notice, so
# the warnings of the read are searched and any unmatched object stops the flow.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|no valid objects).*$} $sdc_messages]
if {$unmatched > 0} {
  utl::error FLW 40 "$unmatched constraints in $::env(SDC_FILE) match nothing"
}

# on-chip variation as at sign-off
set_timing_derate -early 0.95
set_timing_derate -late 1.05

utl::redirectStringBegin
check_setup -verbose
set setup_messages [utl::redirectStringEnd]
puts -nonewline $setup_messages
if {[string match *Warning* $setup_messages]} {
  utl::error FLW 41 "check_setup is not clean"
}

# global placement
buffer_ports -inputs -outputs
global_placement -density 0.65 -pad_left 1 -pad_right 1
write_db $build/5_place_global.odb

# scan chains by location, before legalization
source [file dirname [info script]]/stitch.tcl
if {[info exists ::env(PLACE_GLOBAL_ONLY)] && $::env(PLACE_GLOBAL_ONLY)} {
  exit
}

# repair and legalization
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 0 -right 0
detailed_placement

# setup repair with ideal clocks, hold waits for the tree
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/5_place.odb
write_def $build/5_place.def

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/place_worst_slack.txt
report_tns -digits 3 > $reports/place_tns.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/place_paths.txt

# read registers to the lane input register
set read_registers [get_cells -quiet *read_data_q*]
if {[llength $read_registers] == 0} {
  utl::error FLW 42 "no bank read register found"
}
report_checks -path_delay max -corner slow -from $read_registers -group_path_count 5 \
  -fields {slew cap fanout} -digits 3 > $reports/place_read_path.txt

report_design_area > $reports/place_area.txt
report_worst_slack -max -digits 3
