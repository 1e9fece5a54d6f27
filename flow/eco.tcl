source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/channels.tcl
load_block $build/7_route.odb

set block [ord::get_db_block]
channel_layout $block
set reports $build/reports
set eco_dir $build/eco
file mkdir $reports $eco_dir
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

proc write_timing_summary {file} {
  set stream [open $file w]
  foreach corner {slow fast} {
    puts $stream [format "%s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  close $stream
}

# extracted parasitics per corner
# One extraction, with its capacitance scaled by 1.12 for the slow corner and 0.88 for
# the fast one, as sign-off scales it.
proc read_extracted {name} {
  global eco_dir kit
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file [file dirname $kit]/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $eco_dir/${name}_nominal.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set input [open $eco_dir/${name}_nominal.spef]
    set output [open $eco_dir/${name}_$corner.spef w]
    set found 0
    while {[gets $input line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $output "*C_UNIT [expr {$value * $scale}] $unit"
        set found 1
        break
      }
      puts $output $line
    }
    fcopy $input $output
    close $input
    close $output
    if {!$found} {
      utl::error FLW 120 "extraction wrote no capacitance unit"
    }
    read_spef -corner $corner $eco_dir/${name}_$corner.spef
  }
}

read_extracted before
write_timing_summary $reports/eco_before.txt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_before_electrical.txt

# cells before the change
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair on extracted parasitics
# Nets that the repair changes get global-route parasitics from the incremental router.
remove_fillers
global_route -start_incremental -allow_congestion
repair_design -max_wire_length $max_wire_length
repair_timing -setup -skip_pin_swap -repair_tns 100 -verbose
unset_dont_use sg13g2_dlygate4sd3_1
repair_timing -hold -hold_margin 0.02 -verbose
set_dont_use sg13g2_dlygate4sd3_1

# legalize only new and resized cells
# New buffers at Steiner points over a bank or in a channel are first moved out of the
# bank columns or into the channel's fence, as after every repair in the flow.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
settle_cells $block
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net at a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 121 "[dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion

# fill and detailed route of the changed nets
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set drc_report $reports/eco_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 122 "some nets are not routed after the change"
}
set antenna_violations [check_antennas -report_file $reports/eco_antennas.txt]
if {$antenna_violations > 0} {
  utl::warn FLW 123 "$antenna_violations nets break the antenna rules, see $reports/eco_antennas.txt"
}

write_db $build/8_eco.odb
write_db $build/final.odb
write_def $build/final.def

# reports
set violations 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
utl::info FLW 124 "router violations after the change: $violations"
read_extracted after
write_timing_summary $reports/eco_after.txt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_after_electrical.txt
