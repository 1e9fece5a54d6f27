# usage: [FLOW_BUILD=build/flow] [CHECKS_DIR=dir] [DATABASE=x.odb] [SPEF_SLOW=x.spef SPEF_FAST=x.spef] [SELF_TEST=1] openroad -exit -no_init scripts/clock_trees.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib}
}
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/final.odb"}]
set report_dir [expr {[info exists ::env(CHECKS_DIR)] ? "$::env(CHECKS_DIR)/clock_trees" : "$build/reports"}]
set report $report_dir/clock_trees_[file rootname [file tail $database]].txt

# gate of each tree and the clock port in front of it
set trees {
  core0 {clocks.group[0].gate.latch_gate clk_core}
  core1 {clocks.group[1].gate.latch_gate clk_core}
  core2 {clocks.group[2].gate.latch_gate clk_core}
  core3 {clocks.group[3].gate.latch_gate clk_core}
  reg {clocks.reg_gate.latch_gate clk_reg}
  bank {clocks.bank_gate.latch_gate clk_core}
}

# the register tree may trail or lead the mean of the core trees by this much
set match_limit 0.150

# one corner and mode a session
# With several corners loaded, generated-clock latencies and the banks' timing models mix
# between corners, so each corner is timed in a session of its own and this one only judges.
if {[info exists ::env(CLOCK_TREES_CORNER)]} {
  set corner $::env(CLOCK_TREES_CORNER)
  set mode $::env(CLOCK_TREES_MODE)
  read_db $database
  define_corners $corner
  lassign [dict get $libraries $corner] cell_library sram_library
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cell_library
  read_liberty -corner $corner $kit/sg13g2_sram/lib/$sram_library
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # utilization
  # Cells and banks over the core, with fill, decap, antenna and tap cells left out.
  if {$mode eq "func"} {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
      if {[$master getName] eq $sram} {
        set macro_area [expr {$macro_area + $area}]
      } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
        set cell_area [expr {$cell_area + $area}]
      }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    puts [format "AREA %.1f %.1f %.1f" $cell_area $macro_area $core_area]
  }

  # clock-path slew limits
  # OpenSTA cannot report a set_max_transition back, so the limits that the SDC gives to
  # clocks or to the whole design are kept here as it is read.
  set ::slew_limits {}
  rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_recorded
  proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
    if {$path_type eq "clk" && $min_max eq "max"} {
      dict lappend ::slew_limits [sta::get_name $clock] [sta::time_sta_ui $slew]
    }
    ::sta::set_slew_limit_clk_recorded $clock $rise_fall $path_type $min_max $slew
  }
  rename ::sta::set_slew_limit_cell ::sta::set_slew_limit_cell_recorded
  proc ::sta::set_slew_limit_cell {cell min_max slew} {
    if {$min_max eq "max"} {
      dict lappend ::slew_limits "" [sta::time_sta_ui $slew]
    }
    ::sta::set_slew_limit_cell_recorded $cell $min_max $slew
  }

  # Trees are measured in func, where both functional clocks run. They lie behind the
  # root muxes, so capture and shift use the same buffers. Slews are read in every mode.
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  unset_timing_derate

  # self-test: a clock-path limit below the slews of the tree
  if {[info exists ::env(CLOCK_TREES_SLEW_LIMIT)]} {
    set_max_transition -clock_path $::env(CLOCK_TREES_SLEW_LIMIT) [all_clocks]
  }

  set spef_variable SPEF_[string toupper $corner]
  if {[info exists ::env($spef_variable)]} {
    read_spef $::env($spef_variable)
  } else {
    set_wire_rc -signal -layers {Metal2 Metal3}
    set_wire_rc -clock -layers {Metal4 Metal5}
    estimate_parasitics -placement
  }
  report_worst_slack -max > /dev/null

  # self-test: the register gate made later by an annotated delay
  # Buffers inserted at the gate would not do, because on a gate output that drives a
  # long net they can make the tree earlier.
  if {$mode eq "func" && [info exists ::env(CLOCK_TREES_DELAY)]} {
    set gate_clock [get_pins clocks.reg_gate.latch_gate/CLK]
    set gate_output [get_pins clocks.reg_gate.latch_gate/GCLK]
    set delay [expr {[get_property $gate_output arrival_max_rise] - [get_property $gate_clock arrival_max_rise]}]
    sta::set_assigned_delay -cell -from $gate_clock -to $gate_output [expr {$delay + $::env(CLOCK_TREES_DELAY)}]
    report_worst_slack -max > /dev/null
  }

  # slew at every clock-tree pin
  # Every pin that a clock of this mode reaches counts, from the port through the root
  # muxes, gates and buffers to the register and bank clock pins.
  set count 0
  set over 0
  set worst_slew 0.0
  set worst_limit none
  set worst_pin none
  foreach pin [get_pins -of_objects [get_cells *]] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    incr count
    set slew [get_property $pin slew_max]
    set limits [expr {[dict exists $::slew_limits ""] ? [dict get $::slew_limits ""] : {}}]
    foreach clock $clocks {
      if {[dict exists $::slew_limits [get_full_name $clock]]} {
        lappend limits {*}[dict get $::slew_limits [get_full_name $clock]]
      }
    }
    if {[llength $limits] == 0} {
      if {$worst_limit eq "none" && $slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
      continue
    }
    set limit [tcl::mathfunc::min {*}$limits]
    if {$slew > $limit} {
      incr over
    }
    if {$worst_limit eq "none" || $slew - $limit > $worst_slew - $worst_limit} {
      set worst_slew $slew
      set worst_limit $limit
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "SLEW %s %s %d %d %.4f %s %s" $corner $mode $count $over $worst_slew $worst_limit $worst_pin]
  if {$mode ne "func"} {
    puts "END $corner $mode"
    exit 0
  }

  # leaves below each gate
  # Buffers at channel mouths and along the trunks are passed through whatever their
  # names. Any other cell ends the walk, and a leaf that is no clock pin is reported.
  foreach {tree entry} $trees {
    lassign $entry gate_name port
    set gate [get_cells -quiet $gate_name]
    if {[llength $gate] != 1} {
      puts "ERROR clock gate $gate_name not found"
      exit 1
    }
    set sinks {}
    set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    while {[llength $nets] > 0} {
      set next {}
      foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_buf_* $master]} {
          lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } elseif {[string match sg13g2_antenna* $master]} {
          continue
        } elseif {[get_property $pin is_clock]} {
          lappend sinks $pin
        } else {
          puts "LEAF $corner $tree [get_full_name $pin] $master"
        }
      }
      set nets $next
    }

    # insertion from the clock port, late arrivals without derates
    set origin [get_property [sta::find_pin $port] arrival_max_rise]
    set times {}
    foreach pin $sinks {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        puts "LEAF $corner $tree [get_full_name $pin] unclocked"
        continue
      }
      lappend times [expr {$arrival - $origin}]
    }
    if {[llength $times] == 0} {
      puts "TREE $corner $tree 0 none none none"
      continue
    }
    puts [format "TREE %s %s %d %.4f %.4f %.4f" $corner $tree [llength $times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  puts "END $corner $mode"
  exit 0
}

# measure one corner and mode in a session of its own
proc measure {corner mode extra} {
  global database
  set result [dict create trees {} leaves {} area {} slew {} errors {}]
  set environment [list CLOCK_TREES_CORNER=$corner CLOCK_TREES_MODE=$mode DATABASE=$database {*}$extra]
  if {[catch {exec env {*}$environment openroad -exit -no_init -threads 4 [info script] 2>@1} output]} {
    puts $output
    dict lappend result errors "$corner $mode session failed"
    return $result
  }
  set ended 0
  foreach line [split $output \n] {
    if {[regexp {^(TREE|LEAF|AREA|SLEW|END)\M} $line -> tag]} {
      if {[regexp {^TREE \S+ (\S+) (\d+) (\S+) (\S+) (\S+)$} $line -> tree count mean early late]} {
        dict set result trees $tree [list $count $mean $early $late]
      } elseif {[regexp {^LEAF \S+ (\S+) (\S+) (\S+)$} $line -> tree pin master]} {
        dict lappend result leaves "$tree $pin $master"
      } elseif {[regexp {^AREA (\S+) (\S+) (\S+)$} $line -> cells macros core]} {
        dict set result area [list $cells $macros $core]
      } elseif {[regexp {^SLEW \S+ \S+ (\d+) (\d+) (\S+) (\S+) (\S+)$} $line -> count over slew limit pin]} {
        dict set result slew [list $count $over $slew $limit $pin]
      } elseif {$line eq "END $corner $mode"} {
        set ended 1
      } else {
        dict lappend result errors "unparsed line: $line"
      }
    }
  }
  if {!$ended} {
    puts $output
    dict lappend result errors "$corner $mode session ended early"
  }
  return $result
}

# clock-tree slew against the SDC's clock-path limit at one corner and mode
proc judge_slew {corner mode result label} {
  global lines
  if {[llength [dict get $result slew]] != 5 || [lindex [dict get $result slew] 0] == 0} {
    return [verdict "$label $corner $mode: clock-tree slew not measured" 0]
  }
  lassign [dict get $result slew] count over slew limit pin
  if {$limit eq "none"} {
    lappend lines [format "%-9s %-4s %-7s slew %5d clock pins  worst %6.3f ns at %s, no clock-path limit in constraints/%s.sdc" \
      $label $corner $mode $count $slew $pin $mode]
    puts [lindex $lines end]
    return 1
  }
  return [verdict [format "%-9s %-4s %-7s slew %5d clock pins  %d over  worst %6.3f ns against %.3f at %s" \
    $label $corner $mode $count $over $slew $limit $pin] [expr {$over == 0}]]
}

# pass or fail one item
proc verdict {label good} {
  global passed failed lines
  lappend lines "$label  [expr {$good ? "PASS" : "FAIL"}]"
  puts [lindex $lines end]
  if {$good} {
    incr passed
  } else {
    incr failed
  }
  return $good
}

# trees, leaves and the register tree match at one corner
proc judge {corner result label} {
  global trees match_limit lines
  set good 1
  foreach error [dict get $result errors] {
    set good [expr {[verdict "$label $corner: $error" 0] && $good}]
  }
  foreach leaf [dict get $result leaves] {
    set good [expr {[verdict "$label $corner: leaf [lindex $leaf 1] of [lindex $leaf 0] is a [lindex $leaf 2] pin, not a clock pin" 0] && $good}]
  }
  set core_sum 0.0
  set core_count 0
  foreach tree [dict keys $trees] {
    if {![dict exists $result trees $tree] || [lindex [dict get $result trees $tree] 0] == 0} {
      set good [expr {[verdict "$label $corner: tree $tree has no clocked sinks" 0] && $good}]
      continue
    }
    lassign [dict get $result trees $tree] count mean early late
    lappend lines [format "%-9s %-4s %-5s %5d sinks  mean %6.3f  earliest %6.3f  latest %6.3f  skew %6.3f ns" \
      $label $corner $tree $count $mean $early $late [expr {$late - $early}]]
    puts [lindex $lines end]
    if {[string match core* $tree]} {
      set core_sum [expr {$core_sum + $count * $mean}]
      incr core_count $count
    }
  }
  if {$core_count == 0 || ![dict exists $result trees reg] || [lindex [dict get $result trees reg] 0] == 0} {
    return 0
  }
  set core_mean [expr {$core_sum / $core_count}]
  set difference [expr {[lindex [dict get $result trees reg] 1] - $core_mean}]
  set match [verdict [format "%-9s %-4s reg against core mean %6.3f ns  %+6.3f ns (limit %.3f)" \
    $label $corner $core_mean $difference $match_limit] [expr {abs($difference) <= $match_limit}]]
  return [expr {$match && $good}]
}

set passed 0
set failed 0
set lines {}
set reg_means {}
set extra {}
foreach variable {SPEF_SLOW SPEF_FAST} {
  if {[info exists ::env($variable)]} {
    lappend extra $variable=$::env($variable)
  }
}
set parasitics [expr {[llength $extra] == 2 ? "SPEF" : "placement estimate"}]
lappend lines "database $database, constraints/func.sdc, parasitics from $parasitics, insertion from the clock port without derates"
puts [lindex $lines end]

if {![file exists $database]} {
  verdict "missing $database" 0
} else {
  foreach corner {slow fast} {
    foreach mode {shift capture} {
      set result [measure $corner $mode $extra]
      foreach error [dict get $result errors] {
        verdict "trees $corner $mode: $error" 0
      }
      judge_slew $corner $mode $result trees
    }
    set result [measure $corner func $extra]
    if {[dict exists $result trees reg]} {
      dict set reg_means $corner [lindex [dict get $result trees reg] 1]
    }
    judge $corner $result trees
    judge_slew $corner func $result trees
    if {$corner eq "slow" && [llength [dict get $result area]] == 3} {
      lassign [dict get $result area] cells macros core
      lappend lines [format "utilization %.1f%% (cells %.0f um2, banks %.0f um2, core %.0f um2)" \
        [expr {100.0 * ($cells + $macros) / $core}] $cells $macros $core]
      puts [lindex $lines end]
    } elseif {$corner eq "slow"} {
      verdict "utilization not measured" 0
    }
  }
}

# self-tests: the register tree 3 ns later, a clock-path limit of 0.1 ns, and a missing database
# The late tree counts as caught only if its mean moved by most of the 3 ns as well, since
# a design whose trees already miss the match fails whatever the stimulus.
if {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST)} {
  set before [list $passed $failed $lines]
  set result [measure slow func [concat $extra [list CLOCK_TREES_DELAY=3.0]]]
  set caught [expr {![judge slow $result self-test]}]
  if {![dict exists $reg_means slow] || ![dict exists $result trees reg]
      || [lindex [dict get $result trees reg] 1] - [dict get $reg_means slow] < 2.9} {
    set caught 0
  }
  set slew_caught [expr {![judge_slew slow shift [measure slow shift [concat $extra [list CLOCK_TREES_SLEW_LIMIT=0.1]]] self-test]}]
  set database $build/missing.odb
  set refused [expr {![judge slow [measure slow func $extra] self-test]}]
  lassign $before passed failed lines
  verdict "self-test: register tree 3 ns late is caught" $caught
  verdict "self-test: a clock-path slew limit of 0.1 ns is caught" $slew_caught
  verdict "self-test: a missing database fails" $refused
}

lappend lines "$passed passed, $failed failed"
puts [lindex $lines end]
file mkdir [file dirname $report]
set stream [open $report w]
puts $stream [join $lines \n]
close $stream
exit [expr {$failed > 0}]
