source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/channels.tcl
source [file dirname [info script]]/trees.tcl
source [file dirname [info script]]/straps.tcl
source [file dirname [info script]]/finish.tcl
source [file dirname [info script]]/tree_nets.tcl
source [file dirname [info script]]/clock_routes.tcl

# The stage runs in two sessions, as make calls it: ECO_STOP=pass1 ends the first after
# the first pass and its antenna rounds, with 8_eco_pass1.odb written, and ECO_RESUME=pass2
# starts the second pass from that database. In one session, the second pass's incremental
# global route took the detailed routes of about 1,085 nets that it had not changed
# (release-2: 555 nets changed and 1,640 routed again), the link to pair 2's bank clock
# subtree among them, which the detailed route then took from 538.5 um to 2,832 um (hold
# -0.123 ns at the fast corner at A_DIN[62], +0.444 ns before). The same pass replayed in
# a fresh session on release-2's first-pass database left 557 nets without wires, the
# 555 that it changed and 2 more, and kept the link's route (runs/eco-14.rst).
# ECO_RESUME=route starts the first pass again at its detailed route, from the database
# that the stage saves ahead of it.
set resume [expr {[info exists ::env(ECO_RESUME)] ? $::env(ECO_RESUME) : ""}]
set stop [expr {[info exists ::env(ECO_STOP)] ? $::env(ECO_STOP) : ""}]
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
# the fast one, as sign-off scales it. The constraints are read again on it, since the
# port budgets follow the mean clock arrival.
# The extraction runs in a session of its own on the saved database. It orders every wire
# into trees, and the detailed router misreads kept wires in that order: the first trial
# of this stage, extracted in the session, stopped on 114 nets with DRT-1010, and a second
# read 211,635 violations at 30% of its first pass.
proc read_extracted {name database} {
  global eco_dir kit
  set script $eco_dir/extract_$name.tcl
  set stream [open $script w]
  puts $stream "read_db $database"
  puts $stream "define_process_corner -ext_model_index 0 nominal"
  puts $stream "extract_parasitics -ext_model_file [file dirname $kit]/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
  puts $stream "write_spef $eco_dir/${name}_nominal.spef"
  close $stream
  file delete $eco_dir/${name}_nominal.spef
  if {[catch {exec openroad -exit -no_init -threads [ord::thread_count] $script >& $eco_dir/extract_$name.log} message] ||
      ![file exists $eco_dir/${name}_nominal.spef]} {
    utl::error FLW 167 "extraction of $database failed, see $eco_dir/extract_$name.log: $message"
  }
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
  read_sdc $::env(SDC_FILE)
}

# cells and nets before a change
# Every cell with its master, place and orientation, and every signal net with its pins.
proc snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $cells $nets]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# nets whose pins changed since the snapshot
# A net is changed when it is new, when its pins differ (a buffer put in or taken out),
# or when it reaches a cell that is new, resized, moved or turned.
proc changed_nets {block before} {
  lassign $before cells nets
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $changed $name]} {
      continue
    }
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  return $changed
}

proc destroy_wires {nets} {
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# routed length of each clock net, in um, from its detailed-route wire
proc clock_wire_lengths {block} {
  set clock [clock_net_ids]
  set decoder [odb::dbWireDecoder]
  set lengths {}
  foreach net [$block getNets] {
    if {![dict exists $clock [$net getId]] || [$net getWire] eq "NULL"} {
      continue
    }
    $decoder begin [$net getWire]
    set length 0
    set last {}
    while {1} {
      set opcode [$decoder next]
      if {$opcode == 12} {
        break
      }
      if {$opcode <= 3} {
        set last {}
      } elseif {$opcode == 4 || $opcode == 5} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      }
    }
    dict set lengths [$net getName] [expr {$length / double([$block getDbUnitsPerMicron])}]
  }
  return $lengths
}

# pads behind a detour
# The stage routes its new pads through the incremental global router, which took
# some of their links round the congested channel mouths: on eco-12's first pass two pads
# of clock_mouth_core2_2's chain, 75 and 106 um of pin box apart, drove 353 and 243 fF
# with 1.1 and 0.8 ns of slew, and that subtree read 7.591 ns where its balance had left it
# at 5.330 ns; the second pass then padded every other core subtree by 19 to 23 buffers to
# meet it. Each pad of a built subtree whose output slew at the slow corner is over the
# limit becomes an sg13g2_buf_8, before the subtrees are balanced, so that a detour costs
# a fraction of its delay; its nets are routed again with the change.
proc upsize_detoured_pads {limit} {
  set cells {}
  foreach entry [built_subtrees] {
    lassign $entry tree root pads leaves
    foreach pad $pads {
      set output [get_pins -of_objects $pad -filter "direction == output"]
      if {[get_property $pad ref_name] in {sg13g2_buf_2 sg13g2_buf_4} &&
          [get_property $output slew_max] > $limit} {
        lappend cells $pad
      }
    }
  }
  # The tree stage holds its pads FIRM, which the legalizer does not move, so a pad made
  # larger is set free to be placed again with the change's new cells (eco-13's first
  # try stopped on 14 overlaps, DPL-0033).
  foreach cell $cells {
    replace_cell $cell sg13g2_buf_8
    [sta::sta_to_db_inst $cell] setPlacementStatus PLACED
  }
  utl::info FLW 200 [format "%d clock pads over %.3f ns of output slew made sg13g2_buf_8" [llength $cells] $limit]
  return [llength $cells]
}

# new pads in chain order
# The legalizer scatters the buffers of a pad chain over the free sites around its root,
# in no order, so that the chain zigzags (single links of 113 fF on eco-1). The places
# given to the new pads of a chain are handed out again along a nearest-neighbour path
# from the chain's root. Pads that stood before the change keep their places.
proc order_new_pads {cells} {
  set chains {}
  foreach entry [built_subtrees] {
    lassign $entry tree root pads leaves
    lappend chains [list $root $pads]
  }
  foreach synchronizer {core_reset reg_reset} {
    foreach root [get_cells -quiet clock_pad_*_${synchronizer}_*_root*] {
      set pads {}
      set net [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]
      while {1} {
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} {
          break
        }
        set cell [get_cells -of_objects $loads]
        if {![string match clock_pad_* [get_full_name $cell]]} {
          break
        }
        lappend pads $cell
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
      lappend chains [list [get_pins -of_objects $root -filter "direction == output"] $pads]
    }
  }
  set moved 0
  foreach chain $chains {
    lassign $chain root pads
    set fresh {}
    set places {}
    foreach pad $pads {
      set inst [sta::sta_to_db_inst $pad]
      if {![dict exists $cells [$inst getName]]} {
        lappend fresh $inst
        lappend places [list {*}[$inst getLocation] [$inst getOrient]]
      }
    }
    if {[llength $fresh] < 2} {
      continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $root]] getLocation] x y
    foreach inst $fresh {
      set best 0
      set best_distance -1
      set index 0
      foreach place $places {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $places $best] x y orient
      set places [lreplace $places $best $best]
      if {[$inst getLocation] ne [list $x $y]} {
        $inst setOrient $orient
        $inst setLocation $x $y
        incr moved
      }
    }
  }
  utl::info FLW 150 "$moved new pads moved along their chains"
}

# legalize new cells around the old ones
# Every cell that stood before the change is locked, so new cells only take free sites.
# A resized cell stays free, since a larger master can overlap its neighbour; its nets are
# routed again anyway. The old cells are compared with the snapshot afterwards, and the
# nets of any that moved lose their wires with the rest.
proc place_new_cells {block before} {
  lassign $before cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  settle_cells $block
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  order_new_pads $cells
  check_placement -verbose

  set moved 0
  set resized_moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      continue
    }
    lassign [dict get $cells $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      if {$master eq [[$inst getMaster] getName]} {
        incr moved
      } else {
        incr resized_moved
      }
    }
  }
  utl::info FLW 151 "old cells moved in legalization: $moved unchanged, $resized_moved resized"
  if {$moved > 0} {
    utl::warn FLW 152 "$moved unchanged cells moved in legalization, their nets are routed again"
  }
}

# guides of the changed nets
# Global routing runs in incremental mode from before the edits to here, so only the
# changed nets get new guides. The router counts the kept wires as used capacity.
proc route_changes_globally {block before {extra {}}} {
  set changed [changed_nets $block $before]
  foreach net $extra {
    dict set changed [$net getName] $net
  }
  destroy_wires [dict values $changed]
  utl::info FLW 153 "[dict size $changed] nets changed, to be routed again"
  global_route -end_incremental -allow_congestion
  straighten_detours $block [report_detours $block $changed]
  return [dict size $changed]
}

# changed nets whose new guides run over twice their pin box and 200 um beyond it
proc report_detours {block nets} {
  set dbu [$block getDbUnitsPerMicron]
  set long {}
  set names {}
  dict for {name net} $nets {
    if {[$net getTermCount] < 2} {
      continue
    }
    set length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      incr length [expr {max([$box dx], [$box dy])}]
    }
    set pins [$net getTermBBox]
    set span [expr {[$pins dx] + [$pins dy]}]
    if {$length > 2 * $span && $length - $span > 200 * $dbu} {
      lappend long [format "%s %.0f/%.0f um" $name [expr {$length / double($dbu)}] [expr {$span / double($dbu)}]]
      lappend names $name
    }
  }
  if {[llength $long] > 0} {
    utl::warn FLW 169 "[llength $long] changed nets take detours in their new global routes (guides/pin box): [lrange $long 0 19]"
  }
  return $names
}

# detoured guides replaced by the pin box
# The incremental global router counts the kept wires as used, and round the channel
# mouths it found no room near the pins of some changed nets. On eco-12's first pass it
# took a pad link of clock_mouth_core2_2's chain, with a pin box of 106 um, some 600 um
# east along Metal5 and back; the link read 353 fF, and with a second one the subtree
# came out 2.26 ns later than its balance (upsize_detoured_pads). Each
# detoured net's guides are replaced by its pin box, widened by one global-route cell, on
# Metal1 to Metal5, so that the detailed router finds its way among the kept wires inside
# the box. In an own session on eco-12's first-pass database before its detailed route,
# 81 of its 154 detoured nets so guided (the others were missed by a name-parsing fault,
# since fixed) routed with 0 violations in 17 passes, and on their extraction that
# subtree read 5.636 ns, setup -0.206 ns and hold +0.208 ns slow, where eco-12's first
# pass read -1.866 ns and -1.155 ns.
proc straighten_detours {block names} {
  set tech [[ord::get_db] getTech]
  set gcell [expr {round(7.2 * [$block getDbUnitsPerMicron])}]
  set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
      continue
    }
    set pins [$net getTermBBox]
    set x0 [expr {max(0, [$pins xMin] / $gcell * $gcell - $gcell)}]
    set y0 [expr {max(0, [$pins yMin] / $gcell * $gcell - $gcell)}]
    set x1 [expr {([$pins xMax] + $gcell - 1) / $gcell * $gcell + $gcell}]
    set y1 [expr {([$pins yMax] + $gcell - 1) / $gcell * $gcell + $gcell}]
    $net clearGuides
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    foreach layer $layers via_layer [lrange [concat $layers Metal5] 1 end] {
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $rect 0]
      if {$layer eq "Metal1"} {
        $guide setIsConnectedToTerm 1
      }
    }
    incr count
  }
  utl::info FLW 201 "$count detoured nets given their pin box as guide"
  return $count
}

proc start_change {} {
  global block
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  remove_fillers
  global_route -start_incremental -allow_congestion
  return [snapshot $block]
}

proc finish_change {} {
  global fillers
  filler_placement $fillers
  global_connect
}

# kept wires that the detailed router misreads
# Where a wire runs two points in one direction and then turns to a point with a wire
# extension, the detailed router reads one segment from the first point to the extended
# one and stops on it as non-orthogonal (DRT-1010). Extraction leaves wires in that form
# (114 nets at bank and port pins in the first fifth of the die on the first trial). The
# reading is traced for every kept wire, and the nets that would stop the router lose
# their wires ahead of the route.
proc misread_nets {block} {
  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    $decoder begin $wire
    set segment {}
    set last {}
    while {1} {
      set opcode [$decoder next]
      if {$opcode == 12} {
        break
      }
      if {$opcode <= 3} {
        # path, junction, short or virtual wire
        set segment {}
      } elseif {$opcode == 6 || $opcode == 7} {
        # via
        set segment [list $last]
      } elseif {$opcode == 4 || $opcode == 5} {
        # point, or point with extension
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $segment] < 2} {
          lappend segment $point
        } else {
          lassign $segment begin end
          if {$opcode == 5} {
            if {[lindex $begin 0] != [lindex $point 0] && [lindex $begin 1] != [lindex $point 1]} {
              dict set found [$net getName] $net
              break
            }
            set segment [list $begin $point]
          } elseif {([lindex $begin 0] == [lindex $end 0]) != ([lindex $end 0] == [lindex $point 0])} {
            set segment [list $end $point]
          } else {
            set segment [list $begin $point]
          }
        }
        set last $point
      }
    }
  }
  return $found
}

# detailed route of the nets without wires
# Every other wire is kept. The router can still stop on a kept wire that it reads as
# non-orthogonal (DRT-1010) or on a pin that it finds no access point for (DRT-1231);
# those nets lose their wires and the route starts again, up to four times.
proc route_detailed {drc_report label} {
  global block eco_dir
  set misread [misread_nets $block]
  set destroyed [destroy_wires [dict values $misread]]
  utl::info FLW 166 "$label: wires of $destroyed kept nets that the router would misread removed"
  set open 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
      incr open
    }
  }
  utl::info FLW 154 "$label: $open nets to route"
  incr ::routed $open
  # clock nets among them, which should be only those that the change touched
  set clock [clock_net_ids]
  set open_clocks {}
  foreach net [$block getNets] {
    if {[dict exists $clock [$net getId]] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
      lappend open_clocks [$net getName]
    }
  }
  utl::info FLW 202 "$label: [llength $open_clocks] clock nets among them: [lrange $open_clocks 0 19]"

  # routes that step across a bank strap end in a short (close_bank_bands in straps.tcl)
  set crossings {}
  dict for {name bank} [strap_crossings $block] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      dict set crossings $name $bank
    }
  }
  if {[dict size $crossings] > 0} {
    utl::warn FLW 139 "$label: [dict size $crossings] nets step across a bank strap in their global routes: [dict keys $crossings]"
  }

  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set failures {}
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set log $eco_dir/droute_${label}_$attempt.log
    utl::teeFileBegin $log
    set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
      break
    }
    set stream [open $log]
    set text [read $stream]
    close $stream
    set nets {}
    foreach {match name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $text] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        dict set nets $name $net
      }
    }
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    if {[dict size $nets] == 0} {
      utl::error FLW 155 "detailed route failed with no net to blame: $message"
    }
    set destroyed [destroy_wires [dict values $nets]]
    utl::warn FLW 156 "$label: detailed route stopped ($message), wires of $destroyed nets removed: [dict keys $nets]"
    lappend failures $message
  }
  if {$failed} {
    utl::error FLW 157 "$label: detailed route failed four times: $failures"
  }
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  if {![design_is_routed]} {
    utl::error FLW 122 "some nets are not routed after the change"
  }
  set violations 0
  if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
  }
  utl::info FLW 124 "$label: router violations $violations"
  return $violations
}

# gate areas of the cell library, per master and pin, from its LEF
proc gate_areas {} {
  global kit gate_area_table
  if {[info exists gate_area_table]} {
    return $gate_area_table
  }
  set gate_area_table {}
  set stream [open $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
  set macro ""
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $pin ne ""} {
      dict set gate_area_table $macro/$pin $area
    }
  }
  close $stream
  if {[dict size $gate_area_table] == 0} {
    utl::error FLW 208 "no gate areas read from the cell library's LEF"
  }
  return $gate_area_table
}

# the smallest cell of a master's family (the name up to its drive number) whose gate area
# on the pin is 1.2 times the factor over the present one, or the largest if none is
# that large; empty when no cell of the family is larger
# Flops, latches, clock gates and delay cells keep their masters: some of their sizes are
# kept from use (stage_settings in setup.tcl).
proc larger_gate {master pin factor} {
  set areas [gate_areas]
  if {![regexp {^(.*_)(\d+)$} $master -> family size] || ![dict exists $areas $master/$pin]} {
    return ""
  }
  foreach pattern {*df* *dl* *lgcp* *sighold* *antenna*} {
    if {[string match $pattern $master]} {
      return ""
    }
  }
  set present [dict get $areas $master/$pin]
  set wanted [expr {$present * $factor * 1.2}]
  set members {}
  set prefix [string length $family]
  dict for {key area} $areas {
    lassign [split $key /] name other_pin
    if {$other_pin eq $pin && [string equal -length $prefix $name $family] &&
        [string is digit -strict [string range $name $prefix end]] && $area > $present} {
      lappend members [list $area $name]
    }
  }
  if {[llength $members] == 0} {
    return ""
  }
  set members [lsort -real -index 0 $members]
  foreach member $members {
    if {[lindex $member 0] >= $wanted} {
      return [lindex $member 1]
    }
  }
  return [lindex $members end 1]
}

# whether a net carries an antenna diode within 20 um of a cell
proc net_has_diode_near {net inst} {
  lassign [$inst getLocation] x0 y0
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {[[$other getMaster] getName] eq "sg13g2_antennanp"} {
      lassign [$other getLocation] x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) <= 20000} {
        return 1
      }
    }
  }
  return 0
}

# antenna diodes
# check_antennas on the routed wires lists every gate pin over a ratio; an
# sg13g2_antennanp at that pin's cell, on its net, protects it once the net is routed
# again. No diode is added when the count of nets over a ratio has not fallen below the
# given limit. Returns that count and the number of diodes.
#
# A diode that the router joins to the net above the layer at fault does not protect the
# gate on that layer: on release-2, net13174 carried four diodes joined on Metal3 and read
# 248.9 against 200 on Metal2 at channel_entry_6_3678869/A, an sg13g2_buf_2, through all
# eight rounds. With resize given, a gate pin over a ratio whose net already carries a
# diode within 20 um of its cell gets the smallest cell of its family whose gate area is
# 1.2 times the area that the worst ratio asks for (the ratio falls with the gate area),
# in place of another diode; the cell's nets are routed again with the round.
proc add_antenna_diodes {block report label {limit -1} {resize 0}} {
  set violations [check_antennas -report_file $report]
  if {$limit >= 0 && $violations >= $limit} {
    utl::info FLW 165 "$violations nets over an antenna ratio, no fewer than $limit: no diodes added"
    return [list $violations 0]
  }
  set stream [open $report]
  set net ""
  set pin ""
  set pins {}
  set factors {}
  set ratio 0.0
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s+(?:Cumulative|Partial) area ratio:\s+([0-9.]+)} $line -> ratio]} {
      continue
    }
    if {[string match "*(VIOLATED)*" $line] && $pin ne ""} {
      dict set pins $pin $net
      if {[regexp {Required ratio:\s+([0-9.]+)} $line -> required] && $required > 0} {
        set factor [expr {$ratio / $required}]
        if {![dict exists $factors $pin] || [dict get $factors $pin] < $factor} {
          dict set factors $pin $factor
        }
      }
    }
  }
  close $stream
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set added 0
  set serial 0
  set ::resized_gates {}
  dict for {pin net_name} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      continue
    }
    if {$resize && [dict exists $factors $pin] && [net_has_diode_near $net $inst]} {
      set larger [larger_gate [[$inst getMaster] getName] [string range $pin [expr {$slash + 1}] end] [dict get $factors $pin]]
      if {$larger ne ""} {
        utl::info FLW 207 [format "%s over its ratio by %.2f with a diode on its net: %s made %s" $pin [dict get $factors $pin] [[$inst getMaster] getName] $larger]
        replace_cell [get_cells [$inst getName]] $larger
        if {[$inst getPlacementStatus] eq "FIRM"} {
          $inst setPlacementStatus PLACED
        }
        lappend ::resized_gates $inst
        incr added
        continue
      }
    }
    # Clock nets get diodes too. A clock net given a diode used to take a detour through the
    # incremental global router (a clk_reg leaf went from 0.320 to 0.804 pF in a trial);
    # the nets of a round now keep their guides (patch_guides), and eco-8 left two clock
    # nets over the rules without diodes (a bank trunk and a far register clock pin).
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
    lappend ::diode_gates $diode $inst
    incr added
  }
  utl::info FLW 127 "[expr {$added - [llength $::resized_gates]}] antenna diodes and [llength $::resized_gates] larger cells at [dict size $pins] gate pins over a ratio, $violations nets"
  return [list $violations $added]
}

proc slow_setup {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {slow setup wns (\S+) tns (\S+) hold wns (\S+) tns (\S+)} $text -> wns tns hold_wns hold_tns]} {
    utl::error FLW 158 "no slow-corner figures in $file"
  }
  regexp {fast setup wns \S+ tns \S+ hold wns (\S+) tns (\S+)} $text -> fast_hold_wns fast_hold_tns
  return [list $wns $tns $hold_wns $hold_tns $fast_hold_wns $fast_hold_tns]
}

if {$resume eq "route"} {
  load_block $build/8_eco_placed.odb
} elseif {$resume eq "pass2"} {
  load_block $build/8_eco_pass1.odb
} else {
  load_block $build/7_route.odb
}
set block [ord::get_db_block]
if {$resume eq ""} {
  # clock routes as the route stage left them, against which the end of the stage is read
  set stream [open $reports/eco_clock_lengths_route.txt w]
  dict for {name length} [clock_wire_lengths $block] {
    puts $stream [format "%s %.1f" $name $length]
  }
  close $stream
}
channel_layout $block
free_long_tree_nets 0
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# horizontal layers at routing, as the route stage sets them
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal5 0.0
close_bank_bands $block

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

# register tree against the core trees on the routed database
# As match_register_tree (trees.tcl), with sg13g2_buf_2 pads (order_new_pads swaps the
# places of a chain's new pads, so they are of one size). On eco-8's route, the first
# pass's pads read +0.115 ns slow and -0.131 ns fast and
# came out at +0.004 and -0.182 ns on the next extraction; the second pass read +0.103
# and -0.140 ns and came out at +0.066 and -0.160 ns (the clock tree check, limit 0.150).
# The pads go on while the tree is over 90 ps early at fast and the next one is expected
# to leave it at most 150 ps late at slow on this reading. Each goes between the root and
# the first pad of its chain, where it drives one pad's input, so that its delay does not
# rest on the estimate of the subtree's loaded net (an sg13g2_buf_2 at the root, as the
# padding does, where the root has no pad yet).
proc match_register_tree_routed {label} {
  set step 0.07
  set added 0
  lassign [register_tree_gaps] slow_gap fast_gap roots leaves
  utl::info FLW 184 [format "register tree against the core trees: %+.3f ns slow, %+.3f ns fast" $slow_gap $fast_gap]
  while {$fast_gap < -0.09 && $slow_gap + $step <= 0.15 && $added < 30} {
    foreach root $roots {
      set location [[sta::sta_to_db_inst [get_cells -of_objects $root]] getLocation]
      set loads [get_pins -of_objects [get_nets -of_objects $root] -filter "direction == input"]
      set first [get_cells -of_objects [lindex $loads 0]]
      if {[llength $loads] == 1 && [string match clock_pad_* [get_full_name $first]]} {
        # in front of the first pad of the root's chain, which is the root's only load
        insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_2 \
          -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
          -buffer_name clock_pad_${label}_match_$added -net_name clock_pad_${label}_match_$added
      } else {
        insert_buffer -net [get_nets -of_objects $root] -buffer_cell sg13g2_buf_2 \
          -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
          -buffer_name clock_pad_${label}_match_$added -net_name clock_pad_${label}_match_$added
      }
    }
    incr added
    set before $slow_gap
    lassign [register_tree_gaps] slow_gap fast_gap roots leaves
    set step [expr {max($step, $slow_gap - $before)}]
  }
  utl::info FLW 185 [format "register tree padded by %d more buffers: %+.3f ns slow, %+.3f ns fast" $added $slow_gap $fast_gap]
  return $added
}

# pins that repair leaves over their slew or capacitance limit
# repair_design left eight bank pins over the slew limit and one bank output over the
# capacitance limit on each extraction of release-2, from the first pass to sign-off:
# A_BIST_DIN[38] to [41] of both banks of pair 2, 0.628 against 0.595 ns, on one net
# driven by fanout5674, an sg13g2_buf_1 with 0.471 ns at its output behind another
# sg13g2_buf_1 at 0.619 ns, and A_DOUT[4] of pair 2's lower bank, 67.9 against 64 fF,
# with its only load 250 um away. Each driver of a pin over its slew limit, and each
# cell driver of a pin over its capacitance limit, that is a buffer or an inverter is
# made two sizes larger (at most sg13g2_*_16), and so is the driver of its input where
# that input is over 0.5 ns; a bank output over its capacitance limit gets an
# sg13g2_buf_4 next to its pin. Returns the number of changes.
proc next_size {master steps} {
  if {![regexp {^(sg13g2_(?:buf|inv)_)(\d+)$} $master -> family size]} {
    return ""
  }
  set sizes {1 2 4 8 16}
  set index [lsearch $sizes $size]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return ""
  }
  return $family[lindex $sizes [expr {min($index + $steps, [llength $sizes] - 1)}]]
}

proc repair_pin_limits {label} {
  global eco_dir
  set file $eco_dir/pin_limits_$label.txt
  report_check_types -max_slew -max_capacitance -violators > $file
  set stream [open $file]
  set section ""
  set slew_pins {}
  set cap_pins {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^max (slew|capacitance)} $line -> section]} {
      continue
    }
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      if {$section eq "slew"} {
        lappend slew_pins $pin
      } elseif {$section eq "capacitance"} {
        lappend cap_pins $pin
      } else {
        utl::error FLW 209 "violator outside a section in $file: $line"
      }
    }
  }
  close $stream
  set drivers {}
  set bank_outputs {}
  set clock [clock_net_ids]
  foreach {kind pins} [list slew $slew_pins capacitance $cap_pins] {
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        # a port
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1 || [dict exists $clock [[sta::sta_to_db_net $net] getId]]} {
        # clock nets stay as the trees left them
        continue
      }
      set cell [get_cells -of_objects $driver]
      if {[next_size [get_property $cell ref_name] 2] ne ""} {
        dict set drivers [get_full_name $cell] $cell
        # the driver of its input too, where that input is slow
        set input [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $input] == 1 && [get_property $input slew_max] > 0.5} {
          set upstream [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
          if {[llength $upstream] == 1} {
            set up_cell [get_cells -of_objects $upstream]
            if {[next_size [get_property $up_cell ref_name] 2] ne ""} {
              dict set drivers [get_full_name $up_cell] $up_cell
            }
          }
        }
      } elseif {$kind eq "capacitance" && [string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        dict set bank_outputs [get_full_name $driver] $driver
      }
    }
  }
  dict for {name cell} $drivers {
    set larger [next_size [get_property $cell ref_name] 2]
    utl::info FLW 210 "$label: $name [get_property $cell ref_name] made $larger (pin limits)"
    replace_cell $cell $larger
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
  set serial 0
  dict for {name driver} $bank_outputs {
    set iterm [sta::sta_to_db_pin $driver]
    lassign [$iterm getAvgXY] found x y
    # into the channel that the pin faces
    set bank [[$iterm getInst] getBBox]
    set step [expr {$y > ([$bank yMin] + [$bank yMax]) / 2 ? 3.0 : -3.0}]
    utl::info FLW 211 "$label: $name over its capacitance limit, sg13g2_buf_4 put next to it (pin limits)"
    insert_buffer -net [get_nets -of_objects $driver] -buffer_cell sg13g2_buf_4 \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + $step}]] \
      -buffer_name pin_limit_${label}_$serial -net_name pin_limit_${label}_$serial
    incr serial
  }
  utl::info FLW 212 "$label: [llength $slew_pins] slew and [llength $cap_pins] capacitance violators, [dict size $drivers] drivers made larger, $serial bank outputs buffered"
  return [expr {[dict size $drivers] + $serial}]
}

# register clock pins behind a long leaf wire
# On eco-16 one register clock pin stayed over sign-off's clock-pin slew limit, 203 ps
# against 150 ps at the typical corner (0.272 ns at slow on the stage's extraction):
# registers.s_axil_rdata[0] in the west strip, the only register on
# clock_mouth_reg_210891, whose sg13g2_buf_8 pad stands 758 um east at pair 2's channel
# mouth (0.19 pF of wire). The next pins read 0.198 and 0.181 ns at slow. Each register
# clock pin over the given slew at the slow corner that is over 200 um from its net's
# driver gets an sg13g2_buf_8 beside it, driving it and the other clock pins of the net
# within 50 um; the long wire then ends at that buffer's input, which is no register
# clock pin. The subtrees are balanced after it.
proc split_slow_clock_leaves {limit label} {
  set dbu 1000.0
  set serial 0
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x0 y0
    if {abs($x - $x0) + abs($y - $y0) <= 200 * $dbu} {
      continue
    }
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x1 y1
      if {abs($x1 - $x) + abs($y1 - $y) <= 50 * $dbu && [dict exists $clock_pins [get_full_name $load]]} {
        lappend loads $load
      }
    }
    utl::info FLW 213 [format "%s: %s at %.3f ns behind %.0f um of leaf wire, sg13g2_buf_8 beside it for %d clock pins" \
      $label [get_full_name $pin] [get_property $pin slew_max] [expr {(abs($x - $x0) + abs($y - $y0)) / $dbu}] [llength $loads]]
    insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_8 -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name clock_leaf_${label}_$serial -net_name clock_leaf_${label}_$serial
    incr serial
  }
  utl::info FLW 214 "$label: $serial register clock pins over [format %.3f $limit] ns behind long leaf wires given a buffer"
  return $serial
}

# one pass of the change
# Repair and tree padding run on the extraction of the routed database. The nets that a
# pass makes or changes have no extraction and are timed without wire until the next one.
# eco-8 had one pass: its new clock pads read the trees matched, and its repair left 2 slew
# and 5 capacitance misses on the extraction after it. A second pass pads and repairs on
# the extraction of the first pass's routes, with the first pass's cells and wires kept.
proc change_pass {pass} {
  global block max_wire_length
  set before [start_change]

  # trees balanced again on extracted parasitics
  # On route-7 the trees, balanced on placement parasitics, came out of detailed routing up
  # to 0.7 ns apart, so that the bank clock of pair 1 led its channel registers by 0.16 ns
  # where its inputs' hold needs about 1 ns (balance_trees in trees.tcl).
  # The tree's own drivers are not resized here, since each resized driver's net is routed
  # again (see the antenna diodes); the pads below are the exception.
  # Pads behind a long or detoured link are made stronger first (upsize_detoured_pads):
  # on eco-12's first-pass database, in an own session, the 15 pads over 0.3 ns of slew
  # took clock_mouth_core2_2's subtree from 7.591 to 6.180 ns and the others 0.25 to
  # 0.35 ns earlier.
  upsize_detoured_pads 0.3
  # The second pass mends the register clock pins that the first pass's routes left over
  # the limit (split_slow_clock_leaves); 0.200 ns at slow is about 150 ps at typical.
  if {$pass == 2} {
    split_slow_clock_leaves 0.200 eco_$pass
  }
  buffer_gate_enables 1.0
  set core_target [balance_trees eco {}]
  match_register_tree_routed eco_$pass
  pad_synchronizers eco $core_target

  # repair on extracted parasitics
  # The nets that the repair makes or changes have no estimate (EST-0027), so they are
  # timed without wire until the extraction after the stage. Buffers are never removed:
  # a removal under the incremental router stopped a run (GRT-0703).
  # Repair takes the weakest buffer that meets the limits, and on a long net that is an
  # sg13g2_buf_1 with over 0.6 ns of delay (route-12's change put two on a bank read path,
  # 1.37 ns of its -1.243 ns). The weakest buffer is kept for hold repair only.
  set_dont_use sg13g2_buf_1

  # repair with the test paths
  # The functional constraints hold scan_en, test_mode and scan_in constant, so the scan
  # data pins and the reset ports' path past the synchronizers are untimed here. Sign-off's
  # test modes found misses on them (route-7: recovery -1.13 ns from rst_core_n in capture,
  # hold -0.31 ns from scan_in[0] and -0.11 ns from a register to a scan data pin in shift).
  # For repair the case analysis is lifted, so the reset ports' bound of one core period
  # reaches the reset nets, and scan_in gets the shift mode's minimum input delay of 0 from
  # the mean register clock: shift paths are repaired on the core clock.
  # repair_design leaves a net that case analysis holds constant: under the functional
  # constraints it left the scan_in port buffers' nets (scan_input14 at 579 fF and 3.73 ns
  # on route-20's routed database, over the limits in shift at sign-off in eco-11). In an
  # own session on that database it found 10 slew and 6 capacitance violations with the
  # case analysis, and 19 slew and 14 capacitance violations and 23 long wires without it,
  # the scan_in nets among them. Both left a two-pin net whose route detours far past its
  # pins (_17244_, a pin box 242 um tall, 4.1 ns of slew on the extraction).
  unset_case_analysis [get_ports {scan_en test_mode}]
  unset_case_analysis [get_ports scan_in*]
  source /opt/signoff/sdc.tcl
  set outside [at_mean_arrival clk_core]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
  repair_design -max_wire_length $max_wire_length
  repair_timing -setup -skip_pin_swap -skip_buffer_removal -repair_tns 100 -verbose
  # The second pass's repair works on the routes that stay, so the pins that repair left
  # over their limits are mended there (repair_pin_limits).
  if {$pass == 2} {
    repair_pin_limits eco_$pass
  }
  unset_dont_use {sg13g2_dlygate4sd3_1 sg13g2_buf_1}
  # The second pass of a trial on eco-8's route repaired hold to +0.050 ns on its reading
  # and read -0.060 ns fast on the extraction after its route, so it takes a margin of
  # 0.12 ns.
  repair_timing -hold -hold_margin [expr {$pass == 1 ? 0.05 : 0.12}] -max_buffer_percent 3 -verbose
  set_dont_use sg13g2_dlygate4sd3_1
  read_sdc $::env(SDC_FILE)
  utl::info FLW 159 [format "after repair, new nets without wire: setup %.3f ns slow, hold %.3f ns slow, %.3f ns fast" \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]

  place_new_cells $block $before

  if {$pass == 1} {
    # routes across a bank strap
    # Nets whose guides step across a bank strap end in a short with it (route-13 left three
    # at the first straps of pairs 2 and 3). They get a new global route with Metal5 closed
    # at the banks' pin sides (close_bank_bands). A sink is connected again, so that the
    # incremental router takes the net as changed.
    set crossing_nets {}
    foreach name [dict keys [strap_crossings $block]] {
      set net [$block findNet $name]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $net
          break
        }
      }
      lappend crossing_nets $net
    }
    utl::info FLW 138 "[llength $crossing_nets] nets step across a bank strap, routed again"
  } else {
    set crossing_nets {}
  }
  route_changes_globally $block $before $crossing_nets
  finish_change
}

if {$resume eq ""} {
  read_extracted before $build/7_route.odb
  write_timing_summary $reports/eco_before.txt
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_before_electrical.txt
  change_pass 1
  write_db $build/8_eco_placed.odb
  # ECO_STOP=placed ends the stage here, to judge the change before routing
  if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
    utl::info FLW 137 "stopped before the detailed route"
    exit
  }
}
# antennas after the change
# Nets routed again can break the rules where they did not before. Each round puts a
# diode at every gate pin still over a ratio and routes those nets again, while the count
# of nets over a ratio falls.
# A net given a diode keeps its global route: its wires go, its guides stay, and a patch
# of guide on Metal1 to Metal3 covers the gate and the diode. Routed again through the
# incremental global router, such nets took detours: on route-12 a net from pair 0 to the
# merge went from 943 to 7,747 um of guide and 1.22 pF, and setup from -0.300 to -1.664 ns.
proc patch_guides {pairs} {
  global block
  set tech [[ord::get_db] getTech]
  set gcell [expr {round(7.2 * [$block getDbUnitsPerMicron])}]
  foreach {diode gate} $pairs {
    set net [[$diode findITerm A] getNet]
    set box_a [$gate getBBox]
    set box_b [$diode getBBox]
    set x0 [expr {min([$box_a xMin], [$box_b xMin]) / $gcell * $gcell}]
    set y0 [expr {min([$box_a yMin], [$box_b yMin]) / $gcell * $gcell}]
    set x1 [expr {(max([$box_a xMax], [$box_b xMax]) + $gcell - 1) / $gcell * $gcell}]
    set y1 [expr {(max([$box_a yMax], [$box_b yMax]) + $gcell - 1) / $gcell * $gcell}]
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    foreach {layer via_layer} {Metal1 Metal2 Metal2 Metal3 Metal3 Metal4} {
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $rect 0
    }
  }
}

# a patch of guide on Metal1 to Metal3 over each resized cell, for each of its nets, so
# that a cell that legalization moved is reached on its nets' kept guides
proc patch_cell_guides {insts} {
  global block
  set tech [[ord::get_db] getTech]
  set gcell [expr {round(7.2 * [$block getDbUnitsPerMicron])}]
  foreach inst $insts {
    set box [$inst getBBox]
    set rect [odb::Rect]
    $rect init [expr {[$box xMin] / $gcell * $gcell - $gcell}] [expr {[$box yMin] / $gcell * $gcell - $gcell}] \
      [expr {([$box xMax] + $gcell - 1) / $gcell * $gcell + $gcell}] [expr {([$box yMax] + $gcell - 1) / $gcell * $gcell + $gcell}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach {layer via_layer} {Metal1 Metal2 Metal2 Metal3 Metal3 Metal4} {
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $rect 0
      }
    }
  }
}

# shorts with the supply straps
# A net whose guides step across a bank strap on Metal5 can be routed into a short with
# it: on eco-8's route, a trial of this stage left net10696 in two Metal5 shorts with VSS
# at the first strap of pair 3's upper bank, through both passes and every antenna round,
# since each reroute followed the same guides. Each net in such a short loses its wires
# and gets guides on Metal2 to Metal5 over a box of three global-route cells around each
# short, so that the detailed router can go round the strap. Up to two rounds.
proc repair_supply_shorts {drc_report label} {
  global block
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set gcell [expr {round(7.2 * $dbu)}]
  for {set round 1} {$round <= 2} {incr round} {
    if {![file exists $drc_report]} {
      return 0
    }
    set stream [open $drc_report]
    set text [read $stream]
    close $stream
    set shorts {}
    foreach {match first second x0 y0 x1 y1} [regexp -all -inline \
        {violation type: Short\s+srcs: net:(\S+) net:(\S+)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      foreach {supply signal} [list $first $second $second $first] {
        if {$supply in {VDD VSS} && $signal ni {VDD VSS}} {
          dict lappend shorts $signal [list $x0 $y0 $x1 $y1]
        }
      }
    }
    if {[dict size $shorts] == 0} {
      return 0
    }
    dict for {name boxes} $shorts {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set rect [odb::Rect]
        $rect init [expr {(round($x0 * $dbu) / $gcell - 3) * $gcell}] [expr {(round($y0 * $dbu) / $gcell - 3) * $gcell}] \
          [expr {(round($x1 * $dbu) / $gcell + 4) * $gcell}] [expr {(round($y1 * $dbu) / $gcell + 4) * $gcell}]
        foreach {layer via_layer} {Metal2 Metal3 Metal3 Metal4 Metal4 Metal5 Metal5 Metal4} {
          odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $rect 0
        }
      }
      destroy_wires [list $net]
    }
    utl::warn FLW 190 "$label round $round: [dict size $shorts] nets in shorts with a supply routed again on wider guides: [dict keys $shorts]"
    remove_fillers
    route_detailed $drc_report ${label}_$round
    finish_change
  }
  return 1
}

# rounds of antenna diodes after a pass
# The first pass's rounds add diodes only (on release-2 they cleared 315 of 320 nets, and
# two nets took a third diode); the second pass's rounds give a larger cell to a gate
# whose net already carries a diode (add_antenna_diodes).
proc antenna_rounds {pass rounds} {
  global block reports
  set antenna_counts {}
  set limit -1
  for {set round 1} {$round <= $rounds} {incr round} {
    remove_fillers
    set before [snapshot $block]
    set ::diode_gates {}
    lassign [add_antenna_diodes $block $reports/eco_antennas_${pass}_$round.txt eco_${pass}_$round $limit [expr {$pass == 2}]] violations added
    lappend antenna_counts $violations
    set limit $violations
    if {$added == 0} {
      finish_change
      break
    }
    place_new_cells $block $before
    # A diode protects its gate's lower layers only when it stands near the gate.
    set far 0
    set farthest 0.0
    foreach {diode gate} $::diode_gates {
      lassign [$diode getLocation] x0 y0
      lassign [$gate getLocation] x1 y1
      set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > 20.0} {
        incr far
      }
    }
    utl::info FLW 186 [format "pass %d round %d: %d diodes over 20 um from their gates, farthest %.1f um" $pass $round $far $farthest]
    set changed [changed_nets $block $before]
    destroy_wires [dict values $changed]
    patch_guides $::diode_gates
    patch_cell_guides $::resized_gates
    utl::info FLW 153 "[dict size $changed] nets changed, to be routed again on their own guides"
    finish_change
    route_detailed $reports/eco_drc_antenna_${pass}_$round.rpt antenna_${pass}_$round
  }
  return $antenna_counts
}

if {$resume ne "pass2"} {
  set routed 0
  route_detailed $reports/eco_drc.rpt change
  set antenna_counts [antenna_rounds 1 5]
  write_db $build/8_eco_pass1.odb
  set stream [open $reports/eco_pass1_counts.txt w]
  puts $stream "routed $routed"
  puts $stream "antenna $antenna_counts"
  close $stream
  if {$stop eq "pass1"} {
    utl::info FLW 203 "first pass written to 8_eco_pass1.odb, the second runs in a session of its own"
    exit
  }
} else {
  set stream [open $reports/eco_pass1_counts.txt]
  set text [read $stream]
  close $stream
  if {![regexp {routed (\d+)\nantenna ([^\n]*)} $text -> routed antenna_counts]} {
    utl::error FLW 204 "no first-pass counts in $reports/eco_pass1_counts.txt"
  }
}

# second pass on the extraction of the first pass and its diodes
# Timing is repaired last, on the wires and diodes that the first pass left; the rounds
# after it protect the nets that it routed again.
read_extracted pass1 $build/8_eco_pass1.odb
write_timing_summary $reports/eco_pass1.txt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_pass1_electrical.txt
change_pass 2
route_detailed $reports/eco_drc_2.rpt change_2
lappend antenna_counts {*}[antenna_rounds 2 3]
set last_drc $reports/eco_drc_2.rpt
foreach report [lsort [glob -nocomplain $reports/eco_drc_antenna_2_?.rpt]] {
  set last_drc $report
}
repair_supply_shorts $last_drc supply_shorts

set antenna_violations [check_antennas -report_file $reports/eco_antennas.txt]
lappend antenna_counts $antenna_violations
utl::info FLW 160 "nets over an antenna ratio, before each round and at the end: [join $antenna_counts {, }]"
if {$antenna_violations > 0} {
  utl::warn FLW 123 "$antenna_violations nets break the antenna rules, see $reports/eco_antennas.txt"
}
utl::info FLW 161 "$routed nets routed again in the change, all rounds"

# clock nets that the stage routed longer
# A clock net routed again with unchanged pins should come out about as long as the
# route stage left it; each one over 1.5 times and 100 um longer is listed.
set route_lengths {}
if {[file exists $reports/eco_clock_lengths_route.txt]} {
  set stream [open $reports/eco_clock_lengths_route.txt]
  while {[gets $stream line] >= 0} {
    dict set route_lengths [lindex $line 0] [lindex $line 1]
  }
  close $stream
}
set longer {}
dict for {name length} [clock_wire_lengths $block] {
  if {[dict exists $route_lengths $name]} {
    set old [dict get $route_lengths $name]
    if {$length > 1.5 * $old && $length - $old > 100.0} {
      lappend longer [list $name $old $length]
    }
  }
}
set stream [open $reports/eco_clock_lengths.txt w]
puts $stream "clock nets routed over 1.5 times and 100 um longer than after the route stage (um): [llength $longer]"
foreach entry [lsort -real -decreasing -index 2 $longer] {
  puts $stream [format "%s %.1f %.1f" {*}$entry]
}
close $stream
if {[llength $longer] > 0} {
  utl::warn FLW 205 "[llength $longer] clock nets routed over 1.5 times and 100 um longer than after the route stage, see $reports/eco_clock_lengths.txt"
} else {
  utl::info FLW 206 "no clock net routed over 1.5 times and 100 um longer than after the route stage ([dict size $route_lengths] read)"
}

finish_block $block
write_db $build/8_eco.odb
write_db $build/final.odb
write_def $build/final.def

# reports
read_extracted after $build/8_eco.odb
write_timing_summary $reports/eco_after.txt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_after_electrical.txt
lassign [slow_setup $reports/eco_before.txt] wns tns hold_wns hold_tns fast_hold_wns fast_hold_tns
lassign [slow_setup $reports/eco_after.txt] wns_after tns_after hold_wns_after hold_tns_after fast_hold_wns_after fast_hold_tns_after
utl::info FLW 162 "setup WNS $wns ns TNS $tns ns before, $wns_after ns TNS $tns_after ns after (slow)"
utl::info FLW 163 "hold WNS $hold_wns ns TNS $hold_tns ns slow, $fast_hold_wns ns TNS $fast_hold_tns ns fast before; $hold_wns_after ns TNS $hold_tns_after ns slow, $fast_hold_wns_after ns TNS $fast_hold_tns_after ns fast after"
if {$wns_after < $wns || $tns_after < $tns} {
  utl::warn FLW 164 "SETUP WORSE AFTER THE CHANGE: WNS $wns_after ns TNS $tns_after ns against $wns ns TNS $tns ns before, on the same extraction"
}
if {$hold_wns_after < min($hold_wns, 0) || $fast_hold_wns_after < min($fast_hold_wns, 0)} {
  utl::warn FLW 168 "HOLD WORSE AFTER THE CHANGE: WNS $hold_wns_after ns slow, $fast_hold_wns_after ns fast against $hold_wns ns and $fast_hold_wns ns before"
}
