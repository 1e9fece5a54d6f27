# Clock-tree measures and padding, shared by the tree stage and the change stage.

# clock gates of the trees
set gate_names {
  core0 clocks.group[0].gate.latch_gate
  core1 clocks.group[1].gate.latch_gate
  core2 clocks.group[2].gate.latch_gate
  core3 clocks.group[3].gate.latch_gate
  bank clocks.bank_gate.latch_gate
  reg clocks.reg_gate.latch_gate
}

# clock arrival at a clock's source port in ns
proc port_arrival {clock_name corner} {
  if {[info exists ::port_arrivals($clock_name,$corner)]} {
    return $::port_arrivals($clock_name,$corner)
  }
  set sources [get_property [get_clocks $clock_name] sources]
  if {[llength $sources] != 1} {
    utl::error FLW 182 "clock $clock_name has [llength $sources] sources"
  }
  set vertex [lindex [[lindex $sources 0] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "* $corner *" [$path tag]] && [string match "*(clock prop*" [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e9}]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    utl::error FLW 183 "no arrival of $clock_name at its port at the $corner corner"
  }
  set ::port_arrivals($clock_name,$corner) $arrival
  return $arrival
}

# mean, earliest and latest clock insertion in ns
# Insertion counts from the clock's port. A path's arrival includes the clock's source
# latency, and the constraints give clk_reg 150 ps of late source latency (its alignment
# to clk_core at the pins), which the trees do not carry. Counted in, it left eco-8's
# register tree 0.161 ns early against the core trees at the slow corner in the clock
# tree check, which measures from the ports, while the change stage read them matched.
proc clock_arrival {pins corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[string match "* $corner *" $tag] && [string match "*(clock prop*" $tag]} {
        lappend times [expr {[$path arrival] * 1e9 - [port_arrival [lindex $tag 3] $corner]}]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    utl::error FLW 60 "no clock arrival at [llength $pins] pins at the $corner corner"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# leaf pins below a driver pin, through buffers
proc tree_sinks {driver} {
  set sinks {}
  set nets [get_nets -of_objects $driver]
  while {[llength $nets] > 0} {
    set next {}
    foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend sinks $pin
      }
    }
    set nets $next
  }
  return $sinks
}

# registers whose outputs reach a bank input through buffers only
proc bank_input_registers {banks} {
  set registers {}
  foreach pin [get_pins -of_objects $banks -filter "direction == input"] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    while {[llength $driver] == 1} {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[string match sg13g2_*df* $master]} {
        lappend registers [get_pins -of_objects $cell -filter "name == CLK"]
        break
      }
      if {![string match sg13g2_buf_* $master]} {
        break
      }
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    }
  }
  return [lsort -unique $registers]
}

# padding of one subtree
# Buffers are added one at a time at the root of a subtree until the mean slow-corner
# arrival of its leaves is within 40 ps of the target. The caller's estimate command runs
# after each buffer.
proc pad_tree {label driver leaves target {estimate {estimate_parasitics -placement}} {first 0} {cell sg13g2_buf_2}} {
  set step $first
  lassign [clock_arrival $leaves slow] mean
  while {$mean < $target - 0.04} {
    set net [get_nets -of_objects $driver]
    set location [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation]
    set x [expr {[lindex $location 0] / 1000.0}]
    set y [expr {[lindex $location 1] / 1000.0}]
    insert_buffer -net $net -buffer_cell $cell -location [list $x $y] \
      -buffer_name clock_pad_${label}_$step -net_name clock_pad_${label}_$step
    eval $estimate
    lassign [clock_arrival $leaves slow] mean
    incr step
    if {$step - $first > 40} {
      utl::error FLW 64 "[get_full_name $driver] is still at $mean ns after 40 buffers"
    }
  }
  return [expr {$step - $first}]
}

# subtrees of a built tree
# Each tree enters the channels through its mouth buffers (clock_mouth_TREE_PAIR) and the
# cells outside them through its spine buffer (clock_spine_TREE); a tree with neither
# hangs on the driver beside its gate (clock_drive_TREE). The subtree's padding chain of
# clock_pad_* buffers follows its root. Returns a list of {tree root pads leaves}: the
# root's output pin, the pad instances from the root down, and the leaf pins.
proc built_subtrees {} {
  global gate_names
  set subtrees {}
  foreach {tree name} $gate_names {
    set roots [get_cells -quiet [list clock_mouth_${tree}_* clock_spine_${tree}*]]
    if {[llength $roots] == 0} {
      set gate_output [get_pins -quiet $name/GCLK]
      set roots [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet -of_objects $gate_output] \
        -filter "direction == input"]]
      if {[llength $roots] != 1 || ![string match clock_drive_${tree}* [get_full_name $roots]]} {
        set roots {}
      }
    }
    if {[llength $roots] == 0} {
      utl::error FLW 69 "no root buffer of the $tree tree"
    }
    foreach root $roots {
      set output [get_pins -of_objects $root -filter "direction == output"]
      set pads {}
      set net [get_nets -of_objects $output]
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
      lappend subtrees [list $tree $output $pads [tree_sinks $output]]
    }
  }
  return $subtrees
}

# balance after routing
# Buffers are only added, at the root of each subtree, since removing one under the
# incremental router stopped a run (GRT-0703): every core and register subtree is padded
# to the later of the latest of them and the latest bank subtree plus the lead. The banks'
# input hold at the slow corner is up to 1.05 ns, hence the lead of 1 ns. The new buffers
# stand where their root stands, so their nets are short, and the estimate command runs
# after each. Returns the target.
proc balance_trees {label estimate {bank_lead 1.0}} {
  set subtrees [built_subtrees]
  set core_latest 0
  set bank_latest 0
  foreach entry $subtrees {
    lassign $entry tree root pads leaves
    set mean [lindex [clock_arrival $leaves slow] 0]
    if {$tree eq "bank"} {
      set bank_latest [expr {max($bank_latest, $mean)}]
    } else {
      set core_latest [expr {max($core_latest, $mean)}]
    }
  }
  set core_target [expr {max($core_latest, $bank_latest + $bank_lead)}]
  utl::info FLW 125 [format "latest core subtree %.3f ns, latest bank subtree %.3f ns: core target %.3f ns" \
    $core_latest $bank_latest $core_target]
  set index 0
  set total 0
  foreach entry $subtrees {
    lassign $entry tree root pads leaves
    if {$tree ne "bank"} {
      set added [pad_tree ${label}_${tree}_$index $root $leaves $core_target $estimate]
      utl::info FLW 126 [format "%s padded by %d more buffers to %.3f ns" [get_full_name $root] $added \
        [lindex [clock_arrival $leaves slow] 0]]
      incr total $added
    }
    incr index
  }
  utl::info FLW 136 "$total buffers added to the subtrees"
  return $core_target
}

# clock-pin slew
# Sign-off limits the slew at every clock pin to 150 ps at the typical corner; route-7 had
# 7 of 6,382 pins over it (worst 251 ps, 308 ps at the slow corner), each behind an
# sg13g2_buf_8 of the tree on a long leaf net. The driver of every leaf over the given
# slow-corner slew becomes an sg13g2_buf_16.
proc upsize_clock_drivers {limit} {
  set drivers {}
  foreach entry [built_subtrees] {
    lassign $entry tree root pads leaves
    foreach pin $leaves {
      if {[get_property $pin slew_max] > $limit} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell ref_name] in {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}} {
          dict set drivers [get_full_name $cell] $cell
        }
      }
    }
  }
  dict for {name cell} $drivers {
    replace_cell $cell sg13g2_buf_16
  }
  utl::info FLW 128 [format "%d clock-tree drivers of leaves over %.3f ns made sg13g2_buf_16" [dict size $drivers] $limit]
  return [dict size $drivers]
}

# reset synchronizers
# The two stages of each reset synchronizer hang on the root net of their clock, ahead of
# the gates, about 4 ns before the padded trees once the change stage has padded them. The
# removal checks at the reset pins near the synchronizer then called for some 1.6 ns of
# hold delay on the common reset net, which the recovery checks at the far pins could
# not spare (eco-1). The stages are padded to the trees' target with delay cells of their
# own (sg13g2_dlygate4sd3_1, about 0.55 ns each at the slow corner, where the 4 ns would
# take some 40 sg13g2_buf_2).
proc pad_synchronizers {label target} {
  set added 0
  unset_dont_use sg13g2_dlygate4sd3_1
  foreach synchronizer {core_reset reg_reset} {
    set cells [get_cells -quiet -filter "ref_name =~ sg13g2_df*" ${synchronizer}.stages.stage*]
    if {[llength $cells] != 2} {
      utl::error FLW 131 "reset synchronizer $synchronizer has [llength $cells] stages"
    }
    set pins [get_pins -of_objects $cells -filter "name == CLK"]
    set by_net {}
    foreach pin $pins {
      dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set index 0
    dict for {net_name loads} $by_net {
      if {[lindex [clock_arrival $loads slow] 0] >= $target - 0.04} {
        continue
      }
      lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]] getLocation] x y
      set name clock_pad_${label}_${synchronizer}_${index}_root
      set root [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $loads \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name $name]
      set output [get_pins -of_objects $root -filter "direction == output"]
      set count [pad_tree ${label}_${synchronizer}_$index $output $loads $target {} 0 sg13g2_dlygate4sd3_1]
      utl::info FLW 132 [format "%s padded by %d buffers to %.3f ns" $synchronizer [expr {$count + 1}] \
        [lindex [clock_arrival $loads slow] 0]]
      incr added [expr {$count + 1}]
      incr index
    }
  }
  set_dont_use sg13g2_dlygate4sd3_1
  return $added
}

# clock-gate enables
# The enables of the group and register gates come from the phase counter beside the root
# muxes on the west edge, while the gates stand at the centroids of their sinks, and
# repair left those nets to their logic cells: on route-7 the enable of the group 3 and
# register gates had a slew of 7.3 ns at the slow corner against a limit of 2.5 ns. Each
# enable net over the given slew gets an sg13g2_buf_8 beside its driver.
proc buffer_gate_enables {limit} {
  global gate_names
  set added 0
  foreach {tree name} $gate_names {
    set pin [get_pins -quiet $name/GATE]
    if {[llength $pin] != 1} {
      utl::error FLW 133 "clock gate $name has no enable pin"
    }
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
    insert_buffer -net $net -buffer_cell sg13g2_buf_8 -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name gate_enable_$tree -net_name gate_enable_$tree
    incr added
  }
  utl::info FLW 134 "$added clock-gate enable nets over [format %.3f $limit] ns buffered"
  return $added
}

# pad chains in order
# The legalizer scatters the buffers of a pad chain over the free sites around its root,
# in no order, so that the chain zigzags: on eco-1 single links of a chain carried up to
# 113 fF, and the register tree ended 1.35 ns after its target. The pads of a chain are all
# one cell, so their places are given out again along a nearest-neighbour path from the
# chain's root.
proc order_pad_chains {} {
  set moved 0
  set longest 0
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
  foreach chain $chains {
    lassign $chain root pads
    if {[llength $pads] < 2} {
      continue
    }
    set places {}
    foreach pad $pads {
      set inst [sta::sta_to_db_inst $pad]
      lappend places [list {*}[$inst getLocation] [$inst getOrient]]
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $root]] getLocation] x y
    set order {}
    while {[llength $places] > 0} {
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
      set place [lindex $places $best]
      lappend order $place
      set places [lreplace $places $best $best]
      lassign $place x y
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $root]] getLocation] x y
    foreach pad $pads place $order {
      set inst [sta::sta_to_db_inst $pad]
      lassign $place px py orient
      if {[$inst getLocation] ne [list $px $py]} {
        $inst setOrient $orient
        $inst setLocation $px $py
        incr moved
      }
      set longest [expr {max($longest, abs($px - $x) + abs($py - $y))}]
      set x $px
      set y $py
    }
  }
  utl::info FLW 135 [format "%d pads moved along their chains, longest link %.1f um" $moved [expr {$longest / 1000.0}]]
  return $moved
}

# far clock sinks
# Clock tree synthesis hangs a sink that stands apart from its cluster on a branch buffer
# of the tree: eco-8's tree had 23 register clock pins over 200 um from their drivers,
# registers.w_data[25] at 920 um, and the three pins over sign-off's clock-pin slew limit
# were among them (worst 250.5 ps at the typical corner against 150 ps). Each such pin gets
# an sg13g2_buf_8 of its own beside it, in the pin's fence, so that the long wire ends at
# a buffer input and the pin sees a short one. Returns the number of buffers.
proc buffer_far_clock_sinks {distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $distance * $dbu} {
        lappend far [list $iterm $x $y]
      }
    }
  }
  set index 0
  foreach entry $far {
    lassign $entry iterm x y
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_far_$index -net_name clock_far_$index]
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] addInst [sta::sta_to_db_inst $buffer]
    }
    incr index
  }
  utl::info FLW 177 [format "%d clock pins over %.0f um from their drivers given a buffer each" $index $distance]
  return $index
}

# register tree against the core trees at both corners
# The clock tree check holds the register tree's mean insertion within 150 ps of the mean
# of the four core trees' means at the slow and at the fast corner. The register tree is
# mostly cells, the core trees have long spines, so the register tree loses more from slow
# to fast: on eco-8 it was 0.161 ns early at slow and 0.243 ns at fast. Padded to the core
# target at slow only, it stays some 0.1 ns early at fast. Its root gets one more
# sg13g2_buf_2 at a time while it is over 90 ps early at fast, as long as the next buffer
# is expected to leave it no more than 140 ps late at slow. The estimate command runs after
# each buffer. Returns the number of buffers.
proc register_tree_gaps {} {
  set core {}
  set reg {}
  set roots {}
  foreach entry [built_subtrees] {
    lassign $entry tree root pads leaves
    if {$tree eq "reg"} {
      lappend reg {*}$leaves
      lappend roots $root
    } elseif {$tree ne "bank"} {
      dict lappend core $tree {*}$leaves
    }
  }
  set gaps {}
  foreach corner {slow fast} {
    set sum 0.0
    dict for {tree leaves} $core {
      set sum [expr {$sum + [lindex [clock_arrival $leaves $corner] 0]}]
    }
    lappend gaps [expr {[lindex [clock_arrival $reg $corner] 0] - $sum / [dict size $core]}]
  }
  return [list {*}$gaps $roots $reg]
}

proc match_register_tree {label {estimate {estimate_parasitics -placement}}} {
  set step 0.07
  set added 0
  lassign [register_tree_gaps] slow_gap fast_gap roots leaves
  utl::info FLW 184 [format "register tree against the core trees: %+.3f ns slow, %+.3f ns fast" $slow_gap $fast_gap]
  while {$fast_gap < -0.09 && $slow_gap + $step <= 0.14 && $added < 20} {
    foreach root $roots {
      set net [get_nets -of_objects $root]
      set location [[sta::sta_to_db_inst [get_cells -of_objects $root]] getLocation]
      insert_buffer -net $net -buffer_cell sg13g2_buf_2 \
        -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
        -buffer_name clock_pad_${label}_match_$added -net_name clock_pad_${label}_match_$added
    }
    eval $estimate
    incr added
    set before $slow_gap
    lassign [register_tree_gaps] slow_gap fast_gap roots leaves
    set step [expr {max($step, $slow_gap - $before)}]
  }
  utl::info FLW 185 [format "register tree padded by %d more buffers: %+.3f ns slow, %+.3f ns fast" $added $slow_gap $fast_gap]
  return $added
}
