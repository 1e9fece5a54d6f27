# usage: [DATABASE=x.odb] [SDC=constraints/func.sdc] [SPEF_SLOW=x.spef SPEF_FAST=x.spef] [RESET_CLEAR_CORNERS="slow fast"] openroad -exit -no_init scripts/reset_clear_timing.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib}
}
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/final.odb"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set corners [expr {[info exists ::env(RESET_CLEAR_CORNERS)] ? $::env(RESET_CLEAR_CORNERS) : "slow fast"}]
set synchronizers {core_reset.stages.stage1 reg_reset.stages.stage1}

# Sign-off leaves the clear arcs of the registers untimed and checks a reset only at the
# reset pins (recovery and removal). Both resets are asserted from the last synchronizer
# stage, on a clock edge, so the clear that follows is a path of that clock: it runs
# through each cleared register's output into the logic behind it. Here the arcs are
# timed, from each synchronizer to the AXI4-Lite read data (the port and the register
# that drives it) and to every register outside the synchronizer's own reset. A register
# on the same reset is left out, because it is held in reset when it captures.

# one corner a session, as sign-off times them
if {![info exists ::env(RESET_CLEAR_CORNER)]} {
  set failed {}
  foreach corner $corners {
    set status [catch {exec -ignorestderr env RESET_CLEAR_CORNER=$corner openroad \
      -exit -no_init -threads 1 [info script] >@ stdout} message]
    if {$status} {
      lappend failed $corner
    }
  }
  if {[llength $failed] > 0} {
    puts "ERROR reset through clear arcs fails at: $failed"
    exit 1
  }
  puts "reset through clear arcs met at: $corners"
  exit 0
}

set corner $::env(RESET_CLEAR_CORNER)
if {![file exists $database]} {
  puts "ERROR database $database not found"
  exit 1
}
read_db $database
define_corners $corner
lassign [dict get $libraries $corner] cell_library sram_library
read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cell_library
read_liberty -corner $corner $kit/sg13g2_sram/lib/$sram_library
set ::clock_tree_built 1
read_sdc $sdc

set spef_variable SPEF_[string toupper $corner]
if {[info exists ::env($spef_variable)]} {
  read_spef $::env($spef_variable)
  set parasitics "extracted ($::env($spef_variable))"
} else {
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
sta::set_preset_clr_arcs_enabled 1

# registers cleared by a synchronizer, through its test_mode selector and buffers
proc cleared_registers {stage} {
  set cleared {}
  set nets [get_nets -of_objects [get_pins -of_objects [get_cells $stage] -filter "direction == output"]]
  while {[llength $nets] > 0} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^sg13g2_(buf_|dlygate|mux2_)} $master]} {
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[get_property $pin lib_pin_name] eq "RESET_B"} {
        dict set cleared [get_full_name $cell] 1
      }
    }
    set nets $next
  }
  return $cleared
}

# register behind a pin, through buffers and hold delay cells
proc driving_register {pin} {
  set net [get_nets -quiet -of_objects $pin]
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
      set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    } elseif {[regexp {^sg13g2_s?dfrbpq_} $master]} {
      return $cell
    } else {
      return ""
    }
  }
  return ""
}

# read data register behind each port, through hold buffers
proc port_register {port} {
  set net [get_nets [get_full_name $port]]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^sg13g2_(buf_|dlygate)} [get_property $cell ref_name]]} {
      return $cell
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}

set starts [get_cells -quiet $synchronizers]
if {[llength $starts] != [llength $synchronizers]} {
  puts "ERROR reset synchronizers not found: $synchronizers"
  exit 1
}
set read_ports [get_ports -quiet s_axil_rdata*]
set read_registers {}
foreach port $read_ports {
  set register [port_register $port]
  if {$register ne ""} {
    lappend read_registers $register
  }
}
if {[llength $read_ports] == 0 || [llength $read_registers] != [llength $read_ports]} {
  puts "ERROR read data ports or their registers not found"
  exit 1
}
set read_pins [concat $read_ports [get_pins -of_objects $read_registers -filter "direction == input && name != CLK"]]

set failed 0
puts "reset through clear arcs, $corner corner, [file tail $sdc], $parasitics"
puts [format "%-26s %-24s %-5s %8s  %s" synchronizer endpoints check slack endpoint]
# Clear arcs left out, setup only, for the core reset
# - into s_axil_rdata: while the core reset net is low, core_ready is low (spoke_ctrl.sv:
#   core_ready = ready_q && rst_n, an ordinary path from the synchronizer, timed by
#   sign-off and here), so a read of a core-domain word waits, and a read of a
#   register-domain word loads a word that no core register drives. The cleared core
#   registers therefore cannot change what s_axil_rdata captures at the first clk_reg
#   edge after the net falls. The bench run axil checks that no read of a core-domain
#   word completes while the net is low, with reads started at eight offsets to the
#   reset (it fails with core_ready = ready_q). The path through core_ready stays timed.
# - into a bank's BIST inputs other than A_BIST_EN, where A_BIST_EN comes, through
#   buffers only, from a register that this reset clears to 0: the bank takes its BIST
#   inputs only while A_BIST_EN is 1 (the kit's model selects every input and the clock
#   by it), and A_BIST_EN's own clear arc stays timed, so at the bank's first edge after
#   the reset A_BIST_EN is 0. A bank whose A_BIST_EN does not trace so keeps every pin.
# Hold is timed on every path, since the capture edge of a hold check is the one at
# which the reset is launched. SELF_TEST=1 takes the registers behind A_BIST_EN as not
# cleared, so that no bank is left out, and the check must then fail.
set self_test [expr {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST) eq "1"}]
proc leave_out_core_clears {start cleared read_registers} {
  global self_test
  set cleared_outputs [get_pins -of_objects [get_cells [dict keys $cleared]] -filter "direction == output"]
  set read_inputs [get_pins -of_objects $read_registers -filter "direction == input && name != CLK"]
  set_false_path -setup -from [get_cells $start] -through $cleared_outputs -to $read_inputs
  set banks 0
  set bist_pins {}
  set macros [get_cells -quiet -filter "ref_name == $::sram" *]
  foreach bank $macros {
    set register [driving_register [get_pins [get_full_name $bank]/A_BIST_EN]]
    if {$register eq "" || ![dict exists $cleared [get_full_name $register]] || $self_test} {
      continue
    }
    incr banks
    foreach pin [get_pins -of_objects $bank -filter "direction == input"] {
      set name [get_property $pin lib_pin_name]
      if {[string match A_BIST_* $name] && $name ne "A_BIST_EN" && $name ne "A_BIST_CLK"} {
        lappend bist_pins $pin
      }
    }
  }
  if {[llength $bist_pins] > 0} {
    set_false_path -setup -from [get_cells $start] -through $cleared_outputs -to $bist_pins
  }
  puts "$start: clear arcs into s_axil_rdata left out (setup); banks whose BIST inputs other than A_BIST_EN are left out (setup): $banks of [llength $macros][expr {$self_test ? " (SELF_TEST: none left out)" : ""}]"
}

foreach start $synchronizers {
  set cleared [cleared_registers $start]
  if {$start eq "core_reset.stages.stage1"} {
    leave_out_core_clears $start $cleared $read_registers
  }
  set others {}
  foreach cell [all_registers -cells] {
    if {![dict exists $cleared [get_full_name $cell]]} {
      lappend others $cell
    }
  }
  set targets [list "s_axil_rdata" $read_pins \
    "[llength $others] other registers" [get_pins -of_objects $others -filter "direction == input && name != CLK"]]
  foreach {target pins} $targets {
    foreach delay {max min} {
      set paths [find_timing_paths -from [get_cells $start] -to $pins -path_delay $delay \
        -group_path_count 1 -sort_by_slack]
      set check [dict get {max setup min hold} $delay]
      if {[llength $paths] == 0} {
        puts [format "%-26s %-24s %-5s %8s" $start $target $check "no path"]
        set failed 1
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set endpoint [get_property $path endpoint]
      puts [format "%-26s %-24s %-5s %8.3f  %s" $start $target $check $slack [get_full_name $endpoint]]
      if {$slack < 0} {
        lappend late [list $start $endpoint $delay]
        set failed 1
      }
    }
  }
}

# worst late paths in full
if {[info exists late]} {
  foreach entry $late {
    lassign $entry start endpoint delay
    report_checks -from [get_cells $start] -to $endpoint -path_delay $delay -fields {slew cap fanout} -digits 3
  }
}
if {$failed} {
  puts "ERROR reset through clear arcs misses or has no path at the $corner corner"
  exit 1
}
exit 0
