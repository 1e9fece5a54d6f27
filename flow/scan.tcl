source [file dirname [info script]]/setup.tcl
load_block $build/2_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set plain_master [$db findMaster sg13g2_dfrbpq_1]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]

# flops by master
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $plain_master} {
    lappend flops $inst
  } elseif {[string match sg13g2_*df* [$master getName]]} {
    utl::error FLW 20 "[$inst getName] is a [$master getName], which has no scan twin here"
  }
}

# synchronizer stages, named by synthesis
set stream [open $build/synchronizers.txt]
set synchronizers {}
foreach line [split [read $stream] \n] {
  if {[regexp {^tbd_integrator/(.+)$} [string trim $line] -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getMaster] ne $plain_master} {
      utl::error FLW 21 "synchronizer stage $name is not a flop in the netlist"
    }
    dict set synchronizers $name 1
  }
}
close $stream
if {[dict size $synchronizers] == 0} {
  utl::error FLW 22 "synthesis named no synchronizer stage"
}

# phase counter, the flops on the core root mux output
proc driven_flops {net} {
  global plain_master
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $plain_master && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found [[$iterm getInst] getName]
    }
  }
  return $found
}

set root_net {}
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
    set root_net [[$inst findITerm X] getNet]
  }
}
if {$root_net eq ""} {
  utl::error FLW 23 "clk_core reaches no root mux"
}
set phase_counter {}
foreach name [driven_flops $root_net] {
  if {![dict exists $synchronizers $name]} {
    lappend phase_counter $name
  }
}
if {[llength $phase_counter] != 2} {
  utl::warn FLW 24 "[llength $phase_counter] flops on the core root mux, the phase counter has 2"
}

# scan_phase flop, the driver of its port
set marker_net [[$block findBTerm scan_phase] getNet]
set marker {}
foreach iterm [$marker_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set marker [[$iterm getInst] getName]
  }
}
if {$marker eq "" || [[$block findInst $marker] getMaster] ne $plain_master} {
  utl::error FLW 25 "scan_phase is not driven by a flop"
}

set keep [concat [dict keys $synchronizers] $phase_counter [list $marker]]
utl::info FLW 26 "plain flops kept: [llength $keep] ([dict size $synchronizers] synchronizer stages, [llength $phase_counter] phase counter, 1 scan_phase)"

# swap
# The scan twin has two more pins, so each flop is rebuilt under its own name rather
# than swapped in place. SCD takes the flop's own Q until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  if {$name in $keep} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [[$scan_flop findITerm Q] getNet]
  incr swapped
}
utl::info FLW 27 "$swapped of [llength $flops] flops are scan flops"

write_db $build/3_scan.odb
