source [file dirname [info script]]/setup.tcl
load_block $build/3_scan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal5 straps sit between rails, 1.89 um off the row edge, so the stacked vias from
# the Metal1 rails to TopMetal1 never land under a strap of the other net.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.4 -pitch 22.68 -spacing 8.94 -offset 1.89
add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -pitch 40.0 -spacing 12.0 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# bank grids
# Metal5 straps cross every bank's Metal4 supply pins with at least one VDD strap in
# the 38.8 um periphery band (VDD!) and the rest over the array (VDDARRAY!). The band
# is at the bottom of an R0 bank and at the top of an MX bank.
foreach {orientation offset} {R0 9.45 MX 23.13} {
  define_pdn_grid -name bank_$orientation -macro -cells $sram -orient $orientation \
    -voltage_domains CORE -halo {6.0 6.0 6.0 6.0} -grid_over_boundary
  add_pdn_stripe -grid bank_$orientation -layer Metal5 -width 2.4 -pitch 22.68 -spacing 8.94 -offset $offset
  add_pdn_connect -grid bank_$orientation -layers {Metal4 Metal5}
  add_pdn_connect -grid bank_$orientation -layers {Metal5 TopMetal1}
}

pdngen -dont_add_pins

# supply taps
# Each net enters at three TopMetal1 straps on the north edge and the same three on the
# south edge, over the middle of the west column, the spine and the east column.
set die [$block getDieArea]
set banks [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $sram ? $inst : ""}
}] .]
set west_column [expr {1e9}]
set east_column 0
foreach inst $banks {
  set west_column [expr {min($west_column, [[$inst getBBox] xMin])}]
  set east_column [expr {max($east_column, [[$inst getBBox] xMax])}]
}
set bank_width [[[lindex $banks 0] getMaster] getWidth]
set tap_targets [list \
  [expr {$west_column + $bank_width / 2}] \
  [expr {([$die xMin] + [$die xMax]) / 2}] \
  [expr {$east_column - $bank_width / 2}]]
set top_metal [$tech findLayer TopMetal1]
set tap_length [expr {round(10.0 * $dbu)}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $top_metal &&
          [$wire yMin] == [$die yMin] && [$wire yMax] == [$die yMax]} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach target $tap_targets {
    set best {}
    foreach strap $straps {
      set distance [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $target)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance {*}$strap]
      }
    }
    if {$best eq ""} {
      utl::error FLW 30 "no TopMetal1 strap of $net_name reaches both die edges"
    }
    lassign $best distance x0 x1
    foreach {y0 y1} [list [$die yMin] [expr {[$die yMin] + $tap_length}] [expr {[$die yMax] - $tap_length}] [$die yMax]] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_metal $x0 $y0 $x1 $y1
      $pin setPlacementStatus FIRM
    }
  }
}

# supply checks
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 31 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  utl::error FLW 32 "$unconnected supply pins are on no net"
}
# cells are not placed yet, so only the grid, the banks and the taps are judged here
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/4_pdn.odb
