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

# mean, earliest and latest clock arrival in ns
proc clock_arrival {pins corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "* $corner *" [$path tag]] && [string match "*(clock prop*" [$path tag]]} {
        lappend times [expr {[$path arrival] * 1e9}]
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
proc pad_tree {label driver leaves target {estimate {estimate_parasitics -placement}} {first 0}} {
  set step $first
  lassign [clock_arrival $leaves slow] mean
  while {$mean < $target - 0.04} {
    set net [get_nets -of_objects $driver]
    set location [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation]
    set x [expr {[lindex $location 0] / 1000.0}]
    set y [expr {[lindex $location 1] / 1000.0}]
    insert_buffer -net $net -buffer_cell sg13g2_buf_2 -location [list $x $y] \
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
# after each.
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
  return $total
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
