source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/channels.tcl
source [file dirname [info script]]/mouths.tcl
source [file dirname [info script]]/tree_nets.tcl
source [file dirname [info script]]/clock_routes.tcl
# ROUTE_RESUME=1 starts again from the global-route database of an earlier run of this
# stage, and ROUTE_RESUME=design from its database after repair_design, for changes after
# them. ROUTE_STOP=design ends the stage once that database is written.
#
# make runs the stage in two sessions, the first with ROUTE_STOP=design and the second
# with ROUTE_RESUME=design. Run straight through in one session from a clean checkout of
# 657a011 (release-1, runs/release-1.rst), the stage lost the detailed routes of 526 of
# the 1,610 clock nets routed ahead of the signals in its first incremental repair round
# and 589 by the second (FLW-0198), and stopped in the third on RSZ-0074 (a global route
# that reached 7 of its net's 8 pins). route-22, the same steps on the same database
# (its 7_groute_design.odb writes the same DEF as release-1's) resumed in a new session
# after repair_design, kept all 1,610 and routed to 0 violations. The cause inside the
# one session is not found; the new session starts the global router from the database
# alone.
set resume [expr {[info exists ::env(ROUTE_RESUME)] ? $::env(ROUTE_RESUME) : ""}]
switch $resume {
  "" { load_block $build/6_cts.odb }
  design { load_block $build/7_groute_design.odb }
  default { load_block $build/7_groute.odb }
}

set block [ord::get_db_block]
free_long_tree_nets 0
channel_layout $block
set reports $build/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# horizontal layers at routing
# Each channel mouth carries about 200 signals across some 85 um of height. At the derating
# that placement uses (Metal3 0.5, Metal5 0.15) the mouths overflowed by up to 46 wires
# (route-4). Wires through a mouth are long straight runs with few pins, so the router
# takes more of Metal3 and nearly all of Metal5 from here on. Placement keeps the higher
# derating, since the placer reads it as demand.
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal5 0.0

proc write_timing_summary {file} {
  set stream [open $file w]
  foreach corner {slow fast} {
    puts $stream [format "%s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  close $stream
}

proc report_paths {prefix} {
  global reports sram
  set bank_inputs [get_pins -of_objects [get_cells -filter "ref_name == $sram"] -filter "direction == input"]
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} \
      -digits 3 > $reports/${prefix}_setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} \
      -digits 3 > $reports/${prefix}_hold_$corner.txt
    report_checks -path_delay min -corner $corner -to $bank_inputs -group_path_count 5 \
      -digits 3 > $reports/${prefix}_bank_hold_$corner.txt
  }
}

# after each repair
# The mouth pass edits the netlist. Removing a buffer while the resizer took its
# parasitics from the global routes stopped the run (GRT-0703), in incremental routing and
# out of it, so the pass runs on placement parasitics, and each repair is followed by
# legalization and a new global route from scratch.
# overflow that the detailed router is left to resolve
# Single units of vertical overflow at a bank's pin edge (pin_edge_overflow in mouths.tcl),
# and a few units elsewhere. On cts-6 the global routes of one database gave 22 to 56 at
# pin edges and 0 to 39 elsewhere, all in the channels of pairs 2 and 3 and at their
# mouths, changing from run to run. Route-6 had three and detailed-routed with no
# violation; whether the detailed router resolves this many is judged by its own count.
# Route-7 passed 47 and 28 and route-8 stopped elsewhere, so over these limits the stage
# warns and goes on, and it stops at five times them.
set overflow_limits {80 40}

# clock nets that have lost their detailed routes (clock_routes.tcl), after each global route
proc check_clock_wires {step} {
  global block
  set lost [clock_nets_without_wires $block]
  if {[llength $lost] > 0} {
    utl::warn FLW 198 "[llength $lost] clock nets lost their detailed routes by $step: [lrange $lost 0 9]"
  }
}

proc reroute_after_repair {} {
  global block congestion overflow_limits
  estimate_parasitics -placement
  heal_channel_loops $block 0
  legalize
  file delete $congestion
  global_route -congestion_iterations 20 -congestion_report_file $congestion -allow_congestion
  pin_edge_overflow $block $congestion {*}$overflow_limits
  check_clock_wires "the reroute after repair"
}

set congestion $reports/route_congestion.rpt
if {$resume eq ""} {
  # channel loops
  # Take back into its channel every net that leaves a channel only to come back, and give
  # each signal one entry into each channel (mouths.tcl).
  estimate_parasitics -placement
  heal_channel_loops $block
  legalize

  # clock nets ahead of the signals (clock_routes.tcl)
  route_clock_nets_first $block $reports/route_clock_drc.rpt

  # global route
  # The router may end with single overflows at a bank's pin edge (pin_edge_overflow in
  # mouths.tcl), which the detailed router resolves at the pin. Far over the limits the
  # stage stops, and the database is kept for the congestion report.
  set congestion $reports/route_congestion.rpt
  file delete $congestion
  global_route -congestion_iterations 20 -congestion_report_file $congestion -verbose -allow_congestion
  if {[catch {pin_edge_overflow $block $congestion {*}$overflow_limits} message]} {
    write_db $build/7_route_failed.odb
    error $message
  }
  check_clock_wires "the first global route"

  # repair on global-route parasitics
  estimate_parasitics -global_routing
  write_timing_summary $reports/groute_before_repair.txt
  set hidden [hide_clock_nets $block]
  repair_design -max_wire_length $max_wire_length
  show_clock_nets $hidden
  reroute_after_repair
  write_db $build/7_groute_design.odb
  if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "design"} {
    utl::info FLW 202 "stopped after repair_design, to go on in a new session"
    exit
  }
}
if {$resume eq "design"} {
  file delete $congestion
  global_route -congestion_iterations 20 -congestion_report_file $congestion -verbose -allow_congestion
  pin_edge_overflow $block $congestion {*}$overflow_limits
}
if {$resume in {"" design}} {
  # Hold repair is bounded to 0.5% more cells. On route-7 it worked for 35 minutes on 3,399
  # endpoints that the trees' drift on global-route parasitics had made late, without
  # converging, and the rest is left to the change stage on extracted parasitics. The
  # drift comes from clock nets that the global router takes round congested corridors
  # (route-16: the bank trunk 6.6 mm for a pin box of 1.4 mm, each group clock 2 to 3
  # times its box), and route-16's hold repair, bounded at 2%, added 0.9% of area in
  # delay cells, after which the reroute overflowed five times over its limits (FLW-0070).
  estimate_parasitics -global_routing
  set hidden [hide_clock_nets $block]
  repair_timing -setup -skip_pin_swap -repair_tns 100 -verbose
  unset_dont_use sg13g2_dlygate4sd3_1
  # Reaching the bound ends repair with RSZ-0060, an error (route-17 at 248 buffers): the
  # stage goes on with the misses left.
  if {[catch {repair_timing -hold -hold_margin 0.03 -max_buffer_percent 0.5 -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    utl::warn FLW 193 "hold repair at global route stopped at its bound: $message"
  }
  set_dont_use sg13g2_dlygate4sd3_1
  show_clock_nets $hidden
  reroute_after_repair

  # repair on the routes that the detailed router will follow
  # A global route from scratch takes congested nets round new detours, so the repair
  # above does not survive the reroute after it: route-10 read setup -0.527 ns after the
  # repair and -3.848 ns on the new route. Here the routes are kept, and each round
  # repairs on them, legalizes and routes only the changed nets again (incremental global
  # routing), with margins of 20% on slew and capacitance and 0.1 ns on setup against
  # the next round's detours. On route-10's global-route database, routed again from
  # scratch (-3.999 ns, TNS -312.8 ns), one round without margins gave -2.982 ns (TNS
  # -50.7 ns); on that result, routed from scratch again (-3.432 ns, TNS -329.9 ns),
  # three rounds with the margins gave -2.093, -0.787 and -0.529 ns (TNS -11.3 ns).
  # The mouth pass needs placement parasitics and a route from scratch, so it does not
  # run here.
  # The incremental global route inside repair can stop on a wrong edge usage (route-18,
  # round 3: GRT-0228, horizontal usage 65533 against a limit of 3400, an underflow). The
  # rounds then end there: the cells are legalized and routed again from scratch.
  for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental -allow_congestion
    set hidden [hide_clock_nets $block]
    set failed [catch {
      repair_design -max_wire_length $max_wire_length -slew_margin 20 -cap_margin 20
      repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin 0.1
    } message]
    show_clock_nets $hidden
    if {$failed} {
      # RSZ-0074 is the repair finding a kept global route that misses one of its net's
      # pins (release-1, round 3): the same kind of fault of the kept routes, with the
      # same way out.
      if {![string match GRT-* $message] && ![string match *RSZ-0074* $message]} {
        error $message
      }
      utl::warn FLW 194 "incremental repair round $round stopped on the kept global routes ($message), routed again from scratch"
      settle_cells $block
      legalize
      file delete $congestion
      global_route -congestion_iterations 20 -congestion_report_file $congestion -allow_congestion
      pin_edge_overflow $block $congestion {*}$overflow_limits
      estimate_parasitics -global_routing
      check_clock_wires "repair round $round"
      utl::info FLW 76 [format "incremental repair round %d, routed from scratch: setup %.3f ns slow, hold %.3f ns fast" \
        $round [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
      break
    }
    settle_cells $block
    legalize
    file delete $congestion
    global_route -end_incremental -congestion_report_file $congestion -allow_congestion
    pin_edge_overflow $block $congestion {*}$overflow_limits
    estimate_parasitics -global_routing
    check_clock_wires "repair round $round"
    utl::info FLW 76 [format "incremental repair round %d: setup %.3f ns slow, hold %.3f ns fast" $round \
      [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
  }
  write_db $build/7_groute_timing.odb

  # antennas
  # Antenna repair runs after detailed routing only. Ahead of it, the reroute inside
  # repair_antennas after its first 884 diodes had not ended after 23 minutes on the cts-4
  # database (route-5), where a full global route takes six.
  check_placement -verbose

  estimate_parasitics -global_routing
  write_timing_summary $reports/groute_timing.txt
  report_paths groute
  tee -file $reports/groute_wire_length.txt {report_wire_length -global_route -summary}
  write_db $build/7_groute.odb
  # ROUTE_STOP=groute ends the stage here, to judge a change at global route
  if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "groute"} {
    utl::info FLW 77 "stopped before the detailed route"
    exit
  }
} else {
  # A fresh global route of the saved database does not repeat the last one exactly.
  file delete $congestion
  global_route -congestion_iterations 20 -congestion_report_file $congestion -verbose -allow_congestion
  pin_edge_overflow $block $congestion {*}$overflow_limits
  estimate_parasitics -global_routing
  write_timing_summary $reports/groute_timing.txt
}


# closure at global route
# A global route more than 0.2 ns from setup or with hold misses is reported, and the
# flow goes on to a routed database, whose timing the sign-off run then judges. On cts-4
# the last global route after repair read setup -0.639 ns slow and hold -0.298 ns slow,
# -0.148 ns fast (route-5), against +0.004 and +0.030 ns before the last mouth pass and
# reroute; the worst path has 1.1 ns of skew between two group clocks behind their gates.
foreach corner {slow fast} {
  if {[sta::worst_slack -corner $corner -max] < -0.2 || [sta::worst_slack -corner $corner -min] < 0} {
    utl::warn FLW 73 "timing at global route is far from closure at the $corner corner"
  }
}

# filler
# Plain fill only. Decap cells break Metal1 spacing beside some neighbours.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
check_placement

# supply pins of every cell added since the grid, fill included (route-6 left 386,564
# supply pins on no net)
global_connect

# detailed route
# The detailed router takes its layers from set_routing_layers: signals and clocks stop
# at Metal5, which the global routes already do, since TopMetal1 had no capacity there.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set drc_report $reports/route_drc.rpt
if {[info exists clock_cells]} {
  set changed [changed_clock_cells]
  if {[llength $changed] > 0} {
    utl::warn FLW 197 "[llength $changed] cells on routed clock nets moved or changed master since their nets were routed: [lrange $changed 0 9]"
  }
}
check_clock_wires "the detailed route"
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
if {[info exists clock_cells]} {
  release_clock_cells
}
set released [release_clock_nets $block]
if {$released > 0} {
  utl::info FLW 199 "$released clock nets released from dont_touch after the detailed route"
}

# antenna check
# The detailed route is kept before the check. Repair after routing inserted diodes that
# the legalizer could not place beside the fences (DPL-0036), so the flow reports the
# violations and leaves their repair to an ECO on the routed database.
write_db $build/7_droute.odb
set antenna_violations [check_antennas -report_file $reports/route_antennas.txt]
if {$antenna_violations > 0} {
  utl::warn FLW 74 "$antenna_violations nets break the antenna rules, see $reports/route_antennas.txt"
}
if {![design_is_routed]} {
  utl::error FLW 71 "some nets are not routed"
}

global_connect
write_db $build/7_route.odb
write_db $build/final.odb
write_def $build/final.def

# reports
set violations 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
utl::info FLW 72 "router violations: $violations"
tee -file $reports/route_wire_length.txt {report_wire_length -detailed_route -summary}
tee -file $reports/route_area.txt {report_design_area}

# timing with extracted parasitics
# The rules hold one process corner, so both timing corners take the same extraction.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file /opt/orfs/flow/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
write_timing_summary $reports/route_timing.txt
report_paths route
