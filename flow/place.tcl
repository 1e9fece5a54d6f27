source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/channels.tcl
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

# fences
# Nothing below Metal5 crosses a bank column from north to south, so each pair's cells are
# held in its own channel and the merge cells in the spine. Cells of other units stay out of
# the channels.
set dbu [$block getDbUnitsPerMicron]
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] &&
      [regexp {pair\\?\[([0-9]+)\\?\]\.channel\.bank\\?\[([0-9]+)\\?\]} [$inst getName] -> pair side]} {
    dict set bank_boxes $pair $side [$inst getBBox]
  }
}
if {[dict size $bank_boxes] != 8} {
  utl::error FLW 43 "found banks of [dict size $bank_boxes] pairs, expected 8"
}

set channels {}
set west_edge 0
set east_edge [[$block getCoreArea] xMax]
dict for {pair sides} $bank_boxes {
  set upper [dict get $sides 0]
  set lower [dict get $sides 1]
  set region [odb::dbRegion_create $block channel_$pair]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$upper xMin] [$lower yMax] [$upper xMax] [$upper yMin]
  dict set channels $pair [odb::dbGroup_create $region channel_$pair]
  if {$pair % 2 == 0} {
    set west_edge [expr {max($west_edge, [$upper xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$upper xMin])}]
  }
}

# The merge fence is a square at mid-height in the spine, sized for its cells at half density.
# A region over the whole spine is not honoured by the placer, and the merge cells then drift
# into the bank columns.
set merge_area 0
foreach inst [$block getInsts] {
  if {[string match {ring.merge.*} [$inst getName]]} {
    set master [$inst getMaster]
    set merge_area [expr {$merge_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set core [$block getCoreArea]
set merge_side [expr {round(sqrt(2.0 * $merge_area))}]
set merge_x [expr {($west_edge + $east_edge - $merge_side) / 2}]
set merge_y [expr {([$core yMin] + [$core yMax] - $merge_side) / 2}]
set spine [odb::dbRegion_create $block merge]
$spine setRegionType EXCLUSIVE
odb::dbBox_create $spine $merge_x $merge_y [expr {$merge_x + $merge_side}] [expr {$merge_y + $merge_side}]
set merge_group [odb::dbGroup_create $spine merge]
utl::info FLW 46 [format "merge fence %.1f um square" [expr {$merge_side / double($dbu)}]]

set fenced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^ring\.pair\\?\[([0-9]+)\\?\]\.channel\.} $name -> pair]} {
    [dict get $channels $pair] addInst $inst
    incr fenced
  } elseif {[string match {ring.merge.*} $name]} {
    $merge_group addInst $inst
    incr fenced
  }
}
utl::info FLW 44 "$fenced cells fenced into the channels and the spine"

channel_layout $block
cut_column_gaps $block

# global placement
# buffer_ports skips inputs under case analysis, so the test clock gets its buffer here
# and each scan_in its own when the chains are stitched.
buffer_ports -inputs -outputs
set test_clock [$block findBTerm clk_test]
set test_clock_box [$test_clock getBBox]
insert_buffer -net [get_nets [[$test_clock getNet] getName]] -buffer_cell sg13g2_buf_4 \
  -location [list [expr {max([$test_clock_box xMin], [[$block getCoreArea] xMin]) / double($dbu)}] \
    [expr {[$test_clock_box yMin] / double($dbu)}]] \
  -buffer_name clock_test_input -net_name clock_test_input
global_placement -density 0.65 -pad_left 1 -pad_right 1
write_db $build/5_place_global.odb

# scan chains by location, before legalization
source [file dirname [info script]]/stitch.tcl
if {[info exists ::env(PLACE_GLOBAL_ONLY)] && $::env(PLACE_GLOBAL_ONLY)} {
  exit
}

# mouths of the channels
# The channel's entry, exit and clock mouth buffers stand just outside its open end, in
# the spine. Where other spine cells took that place, legalization set them up to
# 100 um above or below the channel's rows (74 of 864 on route-13, 113 on route-14,
# most at channels 2 and 3), and their nets' global routes then climbed over the bank
# in Metal4 steps, across its Metal5 straps: the shorts of route-13 and route-14. Each
# mouth is a fence of its own, 40 um wide over the channel's rows. The fences are made
# after global placement, which diverges on a region with no cells (GPL-0304), and
# before the mouth buffers are put in; spine cells that global placement left there are
# moved out by legalization.
set mouth_width [expr {round(40.0 * $dbu)}]
set gap [expr {round(2.0 * $dbu)}]
dict for {pair sides} $bank_boxes {
  set upper [dict get $sides 0]
  set lower [dict get $sides 1]
  if {$pair % 2 == 0} {
    set mouth_x0 [expr {[$upper xMax] + $gap}]
  } else {
    set mouth_x0 [expr {[$upper xMin] - $gap - $mouth_width}]
  }
  set mouth [odb::dbRegion_create $block mouth_$pair]
  $mouth setRegionType EXCLUSIVE
  odb::dbBox_create $mouth $mouth_x0 [$lower yMax] [expr {$mouth_x0 + $mouth_width}] [$upper yMin]
  odb::dbGroup_create $mouth mouth_$pair
}

# repair and legalization
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
join_driver_fences $block
isolate_channels $block
set_placement_padding -global -left 0 -right 0
settle_cells $block
legalize

# setup repair with ideal clocks, hold waits for the tree
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -verbose
join_driver_fences $block
isolate_channels $block
settle_cells $block
legalize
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

tee -file $reports/place_area.txt {report_design_area}
report_worst_slack -max -digits 3
