# Clock nets routed ahead of the signals
# The global router takes clock nets round the spine's congested corridors like any
# signal: on cts-13 the bank trunk was routed 6.6 mm for a pin box of 1.4 mm, and 36 clock
# nets were over 200 um longer than their pin boxes (runs/route-16.rst), which the
# detailed route then follows. Routed alone, globally and in detail, before the signals,
# the 1,610 clock nets of cts-13 took 82 s without a violation, and the global router
# leaves a net with a detailed route alone and counts its wires as obstructions, so the
# later global routes of the stage keep them: hold at the first global route then read
# +0.047 ns slow and -0.085 ns fast, against -2.338 ns and -1.785 ns. A net with a
# detailed route gets no wire parasitics from the global-route estimate (report_net:
# wire capacitance 0.00 on the bank trunk), so from here to the extraction the clock
# nets are timed with their pin loads alone, and those two figures leave the clock
# wires out.
#
# The clock nets are those of the timer (the flow's own clock buffers drive 40 nets that
# have no clock type in the database). The signals are made special while the clock nets
# are routed, and the cells with a pin on a clock net are held FIRM until the signals are
# routed, so that neither legalization nor the channel passes move a pin under a routed
# clock wire. Their earlier status is given back by release_clock_cells.
#
# The clock nets are also held dont_touch until the signals are routed. In route-20
# repair_design at the first global route dropped the detailed routes of 1,500 of the
# 1,610 clock nets, and the global router then routed them again round the congested
# corridors: the bank trunk read 1.062 pF and 1.391 ns of wire delay at the fast corner,
# and hold at pair 2's upper bank -1.459 ns. Repeated on cts-13 in own sessions, the
# same steps kept 1,610 wires before repair_design and 110 after it, and 1,610 with
# the clock nets dont_touch (runs/route-20.rst). The names of the nets so held are kept
# on the block (property flow_held_clock_nets), so that a stage resumed from a saved
# database releases them too.

proc clock_net_ids {} {
  set ids {}
  foreach net [sta::find_all_clk_nets] {
    dict set ids [$net getId] 1
  }
  return $ids
}

proc route_clock_nets_first {block drc_report} {
  global clock_cells
  set clock [clock_net_ids]
  set hidden {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $clock [$net getId]]} {
      continue
    }
    $net setSpecial
    lappend hidden $net
  }
  global_route -congestion_iterations 20 -allow_congestion
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 0
  foreach net $hidden {
    $net clearSpecial
  }
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

  set routed 0
  set missing {}
  set clock_cells {}
  foreach net [$block getNets] {
    if {![dict exists $clock [$net getId]]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      incr routed
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend missing [$net getName]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $clock_cells $inst]} {
        dict set clock_cells $inst [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
      }
    }
  }
  dict for {inst state} $clock_cells {
    if {[lindex $state 0] ni {FIRM LOCKED COVER}} {
      $inst setPlacementStatus FIRM
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {[dict exists $clock [$net getId]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held [$net getName]
    }
  }
  set property [odb::dbStringProperty_find $block flow_held_clock_nets]
  if {$property ne "NULL"} {
    odb::dbProperty_destroy $property
  }
  odb::dbStringProperty_create $block flow_held_clock_nets [join $held "\n"]
  set violations 0
  if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
  }
  utl::info FLW 195 "clock nets routed ahead of the signals: $routed of [dict size $clock] with wires, $violations router violations, [dict size $clock_cells] cells held FIRM, [llength $held] nets held dont_touch"
  if {[llength $missing] > 0} {
    utl::warn FLW 196 "[llength $missing] clock nets without wires after their detailed route: [lrange $missing 0 9]"
  }
  return $routed
}

# cells on clock nets that moved or changed master since their nets were routed
proc changed_clock_cells {} {
  global clock_cells
  set changed {}
  dict for {inst state} $clock_cells {
    lassign $state status location master
    if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
      lappend changed [$inst getName]
    }
  }
  return $changed
}

proc release_clock_cells {} {
  global clock_cells
  dict for {inst state} $clock_cells {
    set status [lindex $state 0]
    if {$status ni {FIRM LOCKED COVER}} {
      $inst setPlacementStatus $status
    }
  }
}

# clock nets that have lost their detailed routes since they were routed
proc clock_nets_without_wires {block} {
  set property [odb::dbStringProperty_find $block flow_held_clock_nets]
  if {$property eq "NULL"} {
    return {}
  }
  set lost {}
  foreach name [split [$property getValue] "\n"] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
      lappend lost $name
    }
  }
  return $lost
}

proc release_clock_nets {block} {
  set property [odb::dbStringProperty_find $block flow_held_clock_nets]
  if {$property eq "NULL"} {
    return 0
  }
  set released 0
  foreach name [split [$property getValue] "\n"] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      incr released
    }
  }
  odb::dbProperty_destroy $property
  return $released
}

# The dont_touch hold did not keep the routes in the stage itself: route-21 lost 1,500
# of them by its first reroute (FLW-0198), and an own session in the stage's order
# (channel loops, clock routes, global route, repair_design) lost them with the hold set
# by odb or by set_dont_touch alike, and kept all 1,610 with the clock nets made special
# for the repair (runs/route-20.rst). The stage therefore makes the held clock nets
# special around each repair, and ordinary again for the global routes, which keep
# routed nets and count their wires.
proc hide_clock_nets {block} {
  set property [odb::dbStringProperty_find $block flow_held_clock_nets]
  if {$property eq "NULL"} {
    return {}
  }
  set hidden {}
  foreach name [split [$property getValue] "\n"] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setSpecial
      lappend hidden $net
    }
  }
  return $hidden
}

proc show_clock_nets {hidden} {
  foreach net $hidden {
    $net clearSpecial
  }
}
