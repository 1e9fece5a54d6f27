source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/channels.tcl
source [file dirname [info script]]/trees.tcl

# ECO_RESUME=route runs only the detailed route and what follows, from the database that
# the stage saves ahead of it.
set resume [expr {[info exists ::env(ECO_RESUME)] ? $::env(ECO_RESUME) : ""}]
set reports $build/reports
set eco_dir $build/eco
file mkdir $reports $eco_dir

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
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 nominal
    set ::extraction_corner nominal
  }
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

# antenna diodes
# check_antennas on the routed wires lists every gate pin over a ratio; an
# sg13g2_antennanp at that pin's cell, on its net, protects it once the net is routed
# again. Nets changed by the repair are checked on what is left of their old wires.
proc add_antenna_diodes {block report label} {
  check_antennas -report_file $report
  set stream [open $report]
  set net ""
  set pin ""
  set pins {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match "*(VIOLATED)*" $line] && $pin ne ""} {
      dict set pins $pin $net
    }
  }
  close $stream
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set added 0
  set serial 0
  dict for {pin net_name} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      continue
    }
    while {[$block findInst antenna_${label}_$serial] ne "NULL"} {
      incr serial
    }
    set diode [odb::dbInst_create $block $master antenna_${label}_$serial]
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] addInst $diode
    }
    incr added
  }
  utl::info FLW 127 "$added antenna diodes at [dict size $pins] gate pins over a ratio"
  return $added
}
# legalize only new and resized cells, and route their nets again
# New buffers at Steiner points over a bank or in a channel are first moved out of the
# bank columns or into the channel's fence, as after every repair in the flow. Every net
# at a new, resized or moved cell loses its wires and is routed again.
proc route_changes {masters drc_report} {
  global block fillers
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
  legalize
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  order_pad_chains
  check_placement -verbose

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

  filler_placement $fillers
  global_connect

  # every signal wire from the guides
  # The detailed router stopped on route-7's change with DRT-1010 (a non-orthogonal wire)
  # on 80 nets that kept wires into the run, at port and bank pins and on new nets, so
  # every signal net is routed again from the guides, as the route stage routes it. The
  # guides of unchanged nets are those of the route stage.
  set kept 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr kept
    }
  }
  utl::info FLW 129 "wires of $kept more nets removed ahead of the detailed route"
  write_db $::build/8_eco_placed.odb
  # ECO_STOP=placed ends the stage here, to judge the change before routing
  if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
    utl::info FLW 137 "stopped before the detailed route"
    exit
  }
  route_detailed $drc_report
}

# global route of every net from scratch (ECO_RESUME=groute)
# The incremental router's routes of the changed nets took long ways round the congested
# channel mouths on eco-1, under the placement's layer derating: 92 nets had guides
# spanning more than twice, and over 200 um beyond, the box of their pins, one of them
# 3.5 mm beyond it (a 1.49 pF net on the worst setup path), where the route stage's own
# global route had 48 such nets and 1.3 mm at most. Eco-2 made every guide again with the
# route stage's derating; its detailed route came out clean, but every net moved, and
# setup missed by 3.8 ns on nets that the repair had not seen long. The stage now keeps
# the incremental route, under the route stage's derating, so that unchanged nets keep
# their guides; the full route stays for trials.
proc route_global {} {
  global reports
  global_route -congestion_iterations 20 -congestion_report_file $reports/eco_congestion.rpt -allow_congestion
}

# detailed route, also on its own from the saved database (ECO_RESUME=route, or
# ECO_RESUME=groute for a new global route first)
proc route_detailed {drc_report} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 122 "some nets are not routed after the change"
  }
  set violations 0
  if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
  }
  utl::info FLW 124 "router violations after the change: $violations"
}

if {$resume in {route groute}} {
  load_block $build/8_eco_placed.odb
} else {
  load_block $build/7_route.odb
}
set block [ord::get_db_block]
channel_layout $block
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# horizontal layers at routing, as the route stage sets them
# With the placement's derating the full global route of eco-2 gave 1,112 overflowed
# gcells, against 73 in the route stage's last global route of route-7.
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal5 0.0

# plain fill, as in the route stage
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
if {[llength $fillers] == 0} {
  utl::error FLW 130 "no fill cells in the libraries"
}

if {$resume eq "groute"} {
  route_global
  route_detailed $reports/eco_drc.rpt
} elseif {$resume eq "route"} {
  route_detailed $reports/eco_drc.rpt
} else {
  read_extracted before
  write_timing_summary $reports/eco_before.txt
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_before_electrical.txt

  # cells before the change
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental -allow_congestion

  # trees balanced again on extracted parasitics
  # On route-7 the trees, balanced on placement parasitics, came out of detailed routing up
  # to 0.7 ns apart: on its extraction at nominal RC with slow-corner cells, the core
  # subtrees read 3.62 to 4.30 ns and the bank subtrees 3.28 to 3.85 ns, so that the bank
  # clock of pair 1 led its channel registers by 0.16 ns where its inputs' hold needs about
  # 1 ns (balance_trees in trees.tcl).
  # The slow-corner slew of 170 ps leaves a margin under sign-off's 150 ps at the typical
  # corner, which read 251 ps where the slow corner read 308 ps (route-7).
  upsize_clock_drivers 0.170
  buffer_gate_enables 1.0
  set core_target [balance_trees eco {}]
  pad_synchronizers eco $core_target

  # repair on extracted parasitics
  # The nets that the repair makes or changes have no estimate (EST-0027), so they are
  # timed without wire until extraction after the stage. Setup repair can only resize
  # here: buffering a net failed on every try on route-7 (RSZ-0075).
  repair_design -max_wire_length $max_wire_length

  # setup and hold with the test paths
  # The functional constraints hold scan_en, test_mode and scan_in constant, so the scan
  # data pins and the reset ports' path past the synchronizers are untimed here. Sign-off's
  # test modes found misses on them (route-7: recovery -1.13 ns from rst_core_n in capture,
  # hold -0.31 ns from scan_in[0] and -0.11 ns from a register to a scan data pin in shift).
  # For timing repair the case analysis is lifted, so the reset ports' bound of one core
  # period reaches the reset nets, and scan_in gets the shift mode's minimum input delay of 0
  # from the mean register clock: shift paths are repaired on the core clock.
  unset_case_analysis [get_ports {scan_en test_mode}]
  unset_case_analysis [get_ports scan_in*]
  source /opt/signoff/sdc.tcl
  set outside [at_mean_arrival clk_core]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
  repair_timing -setup -skip_pin_swap -repair_tns 100 -verbose
  unset_dont_use sg13g2_dlygate4sd3_1
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 3 -verbose
  set_dont_use sg13g2_dlygate4sd3_1
  read_sdc $::env(SDC_FILE)

  add_antenna_diodes $block $reports/eco_antennas_before.txt eco
  route_changes $masters $reports/eco_drc.rpt
}

# antennas after the change
# Nets that the change routed anew can break the rules where they did not before. A
# second round of diodes would need a second detailed route of every net (43 minutes on
# route-7 at eight threads), so what is left is reported.
set antenna_violations [check_antennas -report_file $reports/eco_antennas.txt]
if {$antenna_violations > 0} {
  utl::warn FLW 123 "$antenna_violations nets break the antenna rules, see $reports/eco_antennas.txt"
}

write_db $build/8_eco.odb
write_db $build/final.odb
write_def $build/final.def

# reports
read_extracted after
write_timing_summary $reports/eco_after.txt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_after_electrical.txt
