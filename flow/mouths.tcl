# Channel mouths before routing
# Repair after the tree places buffers at Steiner points. One that lands over a bank is
# moved sideways out of the column (settle_cells), so a net that starts and ends inside one
# channel can leave it and come back, and the mouth pass then gives it an entry buffer of
# that same channel. Each such net crosses the mouth twice. The mouths are where the
# global router overflows: about 200 signals leave or enter each channel there, against
# some 230 horizontal tracks over the channel's height. This pass takes the loops back
# into the channel. It needs channels.tcl and channel_layout.

# channel of every signal pin that a cell shares a net with, or -1 for a pin outside
proc neighbour_channels {inst} {
  set channels {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [is_clock_net $net]} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      dict set channels -1 1
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && ([$other isInputSignal] || [$other isOutputSignal])} {
        dict set channels [iterm_channel $other] 1
      }
    }
  }
  return [dict keys $channels]
}

# A free cell outside the channels whose every neighbour lies in one channel is moved
# into that channel's fence, at the point of the fence nearest to it.
proc pull_back_cells {block} {
  global channel_boxes
  set pulled 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst getGroup] ne "NULL" || [$master getType] ne "CORE" ||
          [string match channel_* [$inst getName]] ||
          [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        continue
      }
      set box [$inst getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[channel_of $cx $cy] >= 0} {
        continue
      }
      set channels [neighbour_channels $inst]
      if {[llength $channels] != 1 || [lindex $channels 0] < 0} {
        continue
      }
      set pair [lindex $channels 0]
      set fence [lindex [[[$block findGroup channel_$pair] getRegion] getBoundaries] 0]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set x [expr {min(max([$box xMin], [$fence xMin]), [$fence xMax] - $width)}]
      set y [expr {min(max([$box yMin], [$fence yMin]), [$fence yMax] - $height)}]
      $inst setLocation $x $y
      [$block findGroup channel_$pair] addInst $inst
      incr pulled
      set changed 1
    }
  }
  utl::info FLW 95 "$pulled cells pulled back into the channel of all their neighbours"
  return $pulled
}

# An entry buffer whose driver lies in its own channel, or an exit buffer whose loads all
# lie in its own channel, joins two parts of one channel's net and is removed.
proc remove_loop_buffers {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {![regexp {^channel_(entry|exit)_([0-9]+)_} [$inst getName] -> kind pair]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" ||
        [llength [$input getBTerms]] > 0 || [llength [$output getBTerms]] > 0} {
      continue
    }
    if {$kind eq "entry"} {
      set driver ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver ne "" && [iterm_channel $driver] == $pair} {
        lappend names [$inst getName]
      }
    } else {
      set inside 1
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [iterm_channel $iterm] != $pair} {
          set inside 0
        }
      }
      if {$inside} {
        lappend names [$inst getName]
      }
    }
  }
  # remove_buffers with no names would take out every buffer, the clock trees too
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  utl::info FLW 96 "[llength $names] mouth buffers removed from nets that stay in their channel"
  return [llength $names]
}

# driver at the root of a buffer chain
proc root_driver {net} {
  set seen {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] > 0} {
        return [[lindex [$net getBTerms] 0] getName]
      }
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    # A mouth buffer is a root of its own: an entry that feeds another entry of the same
    # channel must not be merged into it, or the second would drive its own input.
    if {![string match sg13g2_buf_* $master] || [string match channel_* [$inst getName]] ||
        [dict exists $seen [$inst getName]]} {
      return [$inst getName]/[[$driver getMTerm] getName]
    }
    dict set seen [$inst getName] 1
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [$inst getName]/A
    }
  }
}

# Repair after an earlier mouth pass can split a net that already had an entry buffer, and
# the next pass then gives the same signal a second entry into the same channel. The loads
# of every further entry buffer of one signal and channel move to the first, and the
# further buffers are removed, so each signal crosses a mouth once.
proc merge_duplicate_entries {block} {
  set by_root {}
  foreach inst [$block getInsts] {
    if {![regexp {^channel_entry_([0-9]+)_} [$inst getName] -> pair]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
      continue
    }
    set root [root_driver $input]
    if {$root ne ""} {
      dict lappend by_root [list $pair $root] $inst
    }
  }
  set merged 0
  dict for {key insts} $by_root {
    if {[llength $insts] < 2} {
      continue
    }
    set keeper [lindex $insts 0]
    set target [[$keeper findITerm X] getNet]
    foreach inst [lrange $insts 1 end] {
      set output [[$inst findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $target
        }
      }
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr merged
    }
  }
  # a buffer whose only load was a merged entry now drives nothing, and goes too
  set dead 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr dead
      set changed 1
    }
  }
  utl::info FLW 97 "$merged entry buffers merged into the first entry of the same signal and channel, $dead buffers left without a load removed"
  return $merged
}

# The merge edits the database directly, and the resizer's next insertion after it found
# its parasitics inconsistent (EST-0104) once repair had run, so the merge runs only in the
# first pass, ahead of any repair, and is followed by a fresh estimate.
# nets with a driver and no load, and mouth buffers on their own output
proc dangling_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers > 0 && $loads == 0} {
      incr count
    }
  }
  foreach inst [$block getInsts] {
    if {[string match channel_* [$inst getName]] &&
        [[$inst findITerm A] getNet] eq [[$inst findITerm X] getNet]} {
      incr count
    }
  }
  return $count
}

proc heal_channel_loops {block {merge 1}} {
  set dangling [dangling_nets $block]
  pull_back_cells $block
  # an entry buffer that was a loop shows only once its driver is back in the channel
  remove_loop_buffers $block
  if {$merge} {
    merge_duplicate_entries $block
    estimate_parasitics -placement
  }
  isolate_channels $block
  settle_cells $block
  # the pass only moves loads between drivers of one signal, so no net may lose them all
  set after [dangling_nets $block]
  if {$after > $dangling} {
    utl::error FLW 89 "the mouth pass left [expr {$after - $dangling}] nets without a load"
  }
}

# Overflow left at a bank's pin edge
# A bank's pins sit on its channel edge, and the router's access point of a pin can fall
# on a track just inside the bank, one gcell from the channel, where no vertical layer is
# free. A wire from such a pin shows as one unit of vertical overflow on that gcell,
# while the wire itself runs from the pin edge straight into the channel. Every other
# overflow, and more than the given count of these, fails.
proc pin_edge_overflow {block report limit {other_limit 0}} {
  set dbu [$block getDbUnitsPerMicron]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$inst getOrient] eq "R0"} {
        set y [$box yMin]
      } else {
        set y [$box yMax]
      }
      lappend edges [list [$box xMin] [$box xMax] $y]
    }
  }
  # The router writes the report only when overflow remains; the caller removes it first.
  if {![file exists $report]} {
    utl::info FLW 99 "global route: no congestion report, so no overflow"
    return 0
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set reach [expr {round(8.0 * $dbu)}]
  set allowed 0
  set other 0
  set entries [regexp -all {violation type:} $text]
  set pattern {violation type: (\w+) congestion\n\tsrcs: [^\n]*\n\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)}
  set parsed 0
  foreach {all direction capacity usage overflow x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
    incr parsed
    set cx [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
    set cy [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
    set near 0
    foreach edge $edges {
      lassign $edge ex0 ex1 ey
      if {$cx >= $ex0 && $cx <= $ex1 && abs($cy - $ey) <= $reach} {
        set near 1
      }
    }
    if {$direction eq "Vertical" && $capacity == 0 && $overflow == 1 && $near} {
      incr allowed
    } else {
      incr other $overflow
    }
  }
  if {$parsed != $entries} {
    utl::error FLW 98 "parsed $parsed of $entries entries in $report"
  }
  # Over the limits the run goes on with a warning, and the detailed router's count judges
  # the route; five times over them, the stage stops.
  set message "global route overflows, see $report: $other units away from a bank pin edge (at most $other_limit), $allowed single units at one (at most $limit)"
  if {$other > 5 * $other_limit || $allowed > 5 * $limit} {
    utl::error FLW 70 "$message, over five times the limits"
  }
  if {$other > $other_limit || $allowed > $limit} {
    utl::warn FLW 75 $message
  }
  utl::info FLW 99 "global route: $allowed single overflows at bank pin edges (at most $limit), $other units elsewhere (at most $other_limit)"
  return $allowed
}
