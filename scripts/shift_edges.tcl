# usage: [DATABASE=x.odb] [SPEF_SLOW=x.spef SPEF_FAST=x.spef] [IDEAL_CLOCKS=1] [SELF_TEST=1] openroad -exit -no_init scripts/shift_edges.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib}
}
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/6_cts.odb"}]
set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)}]

# one corner a session
# Several corners in one session mix the generated clocks' latencies, so each corner is
# measured by a session of its own and this one only judges.
if {[info exists ::env(SHIFT_EDGES_CORNER)]} {
  set corner $::env(SHIFT_EDGES_CORNER)
  read_db $database
  define_corners $corner
  lassign [dict get $libraries $corner] cell_library sram_library
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cell_library
  read_liberty -corner $corner $kit/sg13g2_sram/lib/$sram_library

  # without a tree, each group gate still drives its flops directly
  if {!$ideal} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        continue
      }
      set pins [llength [[[$inst findITerm GCLK] getNet] getITerms]]
      if {$pins > 100} {
        puts "ERROR [$inst getName] drives $pins pins: no clock tree in $database (IDEAL_CLOCKS=1 to run anyway)"
        exit 1
      }
    }
    set ::clock_tree_built 1
  }
  read_sdc constraints/shift.sdc

  set spef_variable SPEF_[string toupper $corner]
  if {[info exists ::env($spef_variable)]} {
    read_spef $::env($spef_variable)
  } elseif {!$ideal} {
    set_wire_rc -signal -layers {Metal2 Metal3}
    set_wire_rc -clock -layers {Metal4 Metal5}
    estimate_parasitics -placement
  }

  # the first property read crashes on a graph that no timing update has built
  report_worst_slack -max > /dev/null

  # self-test: one group's edge is moved late by the source latency of its clock, which
  # then stands in for the measured path from clk_test to the group gate
  if {[info exists ::env(SHIFT_EDGES_DELAY)]} {
    lassign $::env(SHIFT_EDGES_DELAY) group delay
    set source [get_pins -of_objects [get_cells "clocks.group\\\[$group\\\].gate.latch_gate"] -filter "direction == output"]
    set edge [expr {10.0 * $group}]
    set late [expr {[get_property $source arrival_max_rise] - $edge + $delay}]
    set early [expr {[get_property $source arrival_min_rise] - $edge + $delay}]
    set_clock_latency -source -late $late [get_clocks clk_shift$group]
    set_clock_latency -source -early $early [get_clocks clk_shift$group]
  }

  foreach group {0 1 2 3} {
    set pins [all_registers -clock [get_clocks clk_shift$group] -clock_pins -edge_triggered]
    set early {}
    set late {}
    foreach pin $pins {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    if {[llength $pins] == 0} {
      puts "EDGE $corner $group 0 none none"
    } else {
      puts [format "EDGE %s %d %d %.4f %.4f" $corner $group [llength $pins] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
  }
  exit 0
}

proc measure {corner database extra} {
  set environment [list SHIFT_EDGES_CORNER=$corner DATABASE=$database {*}$extra]
  if {[catch {exec env {*}$environment openroad -exit -no_init -threads 4 [info script] 2>@1} output]} {
    puts $output
    return {}
  }
  set edges {}
  foreach line [split $output \n] {
    if {[regexp {^EDGE \S+ (\d) (\d+) (\S+) (\S+)$} $line -> group count early late]} {
      dict set edges $group [list $count $early $late]
    }
  }
  return $edges
}

# Group g rises at 10g ns and group 0 again at 40 ns, so the gap after group g is the
# earliest flop of the next group less the latest flop of group g.
proc judge {corner edges label} {
  global passed failed
  set misses {}
  if {[dict size $edges] != 4} {
    puts "$label $corner: no arrivals"
    incr failed
    return none
  }
  foreach group {0 1 2 3} {
    lassign [dict get $edges $group] count early late
    puts [format "%-9s %-4s clk_shift%d  %5d flops  rise %8s to %8s ns" $label $corner $group $count $early $late]
  }
  foreach group {0 1 2 3} {
    set next [expr {($group + 1) % 4}]
    lassign [dict get $edges $group] count - late
    lassign [dict get $edges $next] next_count next_early -
    if {$count == 0 || $next_count == 0} {
      puts "$label $corner: group $group or $next has no flops"
      incr failed
      lappend misses $group
      continue
    }
    set gap [expr {$next_early + ($next == 0 ? 40.0 : 0.0) - $late}]
    set verdict [expr {$gap >= 7.0 ? "PASS" : "FAIL"}]
    puts [format "%-9s %-4s group %d to %d  %6.3f ns  %s" $label $corner $group $next $gap $verdict]
    if {$verdict eq "PASS"} {
      incr passed
    } else {
      incr failed
      lappend misses $group
    }
  }
  return $misses
}

set passed 0
set failed 0
set extra {}
foreach variable {SPEF_SLOW SPEF_FAST IDEAL_CLOCKS} {
  if {[info exists ::env($variable)]} {
    lappend extra $variable=$::env($variable)
  }
}
puts "database $database, constraints/shift.sdc, [expr {$ideal ? "ideal" : "propagated"}] clocks"
foreach corner {slow fast} {
  judge $corner [measure $corner $database $extra] edges
}

# self-test: group 1 about four nanoseconds late must fail the gap to group 2
if {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST)} {
  set before [list $passed $failed]
  set misses [judge slow [measure slow $database [concat $extra [list "SHIFT_EDGES_DELAY=1 4.0"]]] self-test]
  lassign $before passed failed
  if {1 in $misses} {
    puts "self-test: group 1 moved about 4 ns late is caught"
    incr passed
  } else {
    puts "self-test: group 1 moved about 4 ns late was not caught"
    incr failed
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
