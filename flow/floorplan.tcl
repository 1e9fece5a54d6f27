source [file dirname [info script]]/setup.tcl
load_block $build/synth.v

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# outline
set stream [open $build/synth_area.txt]
set cell_area [string trim [read $stream]]
close $stream

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    lappend banks $inst
  }
}
if {[llength $banks] != 16} {
  utl::error FLW 1 "found [llength $banks] banks of $sram, expected 16"
}
set sram_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$sram_master getWidth] / double($dbu)}]
set bank_height [expr {[$sram_master getHeight] / double($dbu)}]
set macro_area [expr {16 * $bank_width * $bank_height}]

set utilization 0.53
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / 1.5) / $row_height) * $row_height}]
set core_width [expr {round(1.5 * $core_height / $site_width) * $site_width}]

# The margin puts the core origin on the site and track grid, and gives the pins and
# the TopMetal1 ends room outside the rows.
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_block_tracks
stage_settings

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
utl::info FLW 2 [format "core %.2f x %.2f um, %.3f mm2 (cells %.0f um2, banks %.0f um2)" \
  $core_width $core_height [expr {$core_width * $core_height / 1e6}] $cell_area $macro_area]

# bank columns
# Bank 2p + b is bank b of pair p, read from the last two generate indices of its
# instance name. Even pairs stand in the west column and odd pairs in the east, pair
# 0 and 1 at the north end. In a pair the upper bank is R0 with its pins facing down
# and the lower bank MX with its pins facing up, across the channel.
set west_strip 120.0
set channel [expr {[info exists ::env(CHANNEL)] ? $::env(CHANNEL) : 80.0}]
set back_gap 12.0
set stack_height [expr {8 * $bank_height + 4 * $channel + 3 * $back_gap}]
if {$stack_height > $core_height} {
  utl::error FLW 3 [format "bank stack %.2f um is taller than the core %.2f um" $stack_height $core_height]
}
set stack_top [expr {$core_y0 + ($core_height + $stack_height) / 2}]
set pair_pitch [expr {ceil((2 * $bank_height + $channel + $back_gap) / $row_height) * $row_height}]
proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}
proc snap_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch) * $pitch}]
}

# The global router gives a pin to the gcell under its centre, and a gcell that lies mostly
# over a bank has no Metal2 capacity left to bring the pin out. Each bank is moved down by
# whole rows until its pin edge lies in the lower part of a gcell (MX) or the upper part of
# one (R0), so the pin's gcell is mostly channel. The gcell is 15 Metal2 pitches, 7.2 um.
set gcell 7.2
proc pin_edge_fit {y edge} {
  global gcell row_height
  for {set step 0} {$step < 4} {incr step} {
    set residue [expr {fmod($y + $edge, $gcell)}]
    if {($edge == 0 && $residue >= 4.0 && $residue <= 7.07) ||
        ($edge > 0 && $residue >= 0.14 && $residue <= 3.2)} {
      return $y
    }
    set y [expr {$y - $row_height}]
  }
  utl::error FLW 12 "no row puts the pin edge of a bank at $y into a channel gcell"
}

set east_x [expr {$core_x0 + floor(($core_width - $bank_width) / $site_width) * $site_width}]
set column_x [list [snap [expr {$core_x0 + $west_strip}] $core_x0 $site_width] $east_x]

set bank_names {}
foreach inst $banks {
  set indices [regexp -all -inline {\[([0-9]+)\\?\]} [$inst getName]]
  if {[llength $indices] < 4} {
    utl::error FLW 4 "no pair and bank index in [$inst getName]"
  }
  set pair [lindex $indices end-2]
  set side [lindex $indices end]
  set bank [expr {2 * $pair + $side}]
  if {[dict exists $bank_names $bank]} {
    utl::error FLW 5 "bank $bank appears twice"
  }
  dict set bank_names $bank [$inst getName]

  set column [expr {$pair % 2}]
  set pair_top [expr {$stack_top - ($pair / 2) * $pair_pitch}]
  set upper_y [pin_edge_fit [snap_down [expr {$pair_top - $bank_height}] $core_y0 $row_height] 0]
  if {$side == 0} {
    set y $upper_y
    set orientation R0
  } else {
    set y [snap_down [expr {$upper_y - $channel - $bank_height}] $core_y0 $row_height]
    set y [pin_edge_fit $y $bank_height]
    set orientation MX
  }
  set x [lindex $column_x $column]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# halos and blockages
# Cells keep 4 um from the pin edge and 8 um from the other edges, which closes the gap
# of 12 to 15 um between back-to-back banks, since a cell there could reach no channel.
# Metal1 and Metal3 are covered by the banks' own obstructions, Metal2 everywhere but its
# pins, and Metal4 only at 91%, so Metal4 gets a routing blockage over each bank.
set pin_halo 4.0
set halo 8.0
set metal4 [$tech findLayer Metal4]
foreach inst $banks {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set side [expr {round($halo * $dbu)}]
  set pin_side [expr {round($pin_halo * $dbu)}]
  # a halo box holds the margins left, bottom, right and top, not coordinates
  if {[$inst getOrient] eq "R0"} {
    odb::dbBox_create $inst $side $pin_side $side $side
  } else {
    odb::dbBox_create $inst $side $side $side $pin_side
  }
  odb::dbObstruction_create $block $metal4 $x0 $y0 $x1 $y1
}

# rows end at the banks
# The core grid's Metal1 rails follow the rows. Rows under a bank put those rails on the
# bank's inner Metal1 (route-6: 805,352 LVS faults at the banks' edges), so the rows are
# cut one micron around each bank, well inside the placement halo.
cut_rows -halo_width_x 1.0 -halo_width_y 1.0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $banks {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
      utl::error FLW 13 "row [$row getName] runs under [$inst getName]"
    }
  }
}

# macro legality
set grid [$tech getManufacturingGrid]
foreach inst $banks {
  set box [$inst getBBox]
  if {[$box xMin] < round($core_x0 * $dbu) || [$box yMin] < round($core_y0 * $dbu) ||
      [$box xMax] > round($core_x1 * $dbu) || [$box yMax] > round($core_y1 * $dbu)} {
    utl::error FLW 6 "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    utl::error FLW 7 "[$inst getName] is off the manufacturing grid"
  }
  if {([$box xMin] - round($core_x0 * $dbu)) % round($site_width * $dbu) != 0 ||
      ([$box yMin] - round($core_y0 * $dbu)) % round($row_height * $dbu) != 0} {
    utl::error FLW 8 "[$inst getName] is off the site grid"
  }
  foreach other $banks {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 9 "[$inst getName] overlaps [$other getName]"
    }
  }
}

set upper [[[$block findInst [dict get $bank_names 0]] getBBox] yMin]
set lower [[[$block findInst [dict get $bank_names 1]] getBBox] yMax]
set spine_x0 [expr {[[[$block findInst [dict get $bank_names 0]] getBBox] xMax] / double($dbu)}]
set spine_x1 [expr {[[[$block findInst [dict get $bank_names 2]] getBBox] xMin] / double($dbu)}]
utl::info FLW 10 [format "channel %.2f um, spine %.2f um, stack %.2f um" \
  [expr {($upper - $lower) / double($dbu)}] [expr {$spine_x1 - $spine_x0}] $stack_height]

# pins
suppress_message PPL 70

proc bus_order {prefixes} {
  global block
  set ordered {}
  foreach prefix $prefixes {
    set keys {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $prefix $name]} {
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
          lappend keys [list $base $bit $name]
        } else {
          lappend keys [list $name 0 $name]
        }
      }
    }
    foreach key [lsort -index 1 -integer [lsort -index 0 $keys]] {
      lappend ordered [lindex $key 2]
    }
  }
  return $ordered
}

# North edge over the spine, west to east: video, refill, scores, detections. Each
# stream gives its tdata bits ascending and then tvalid, tready, tlast, tuser.
set north {}
foreach stream {video refill score det} {
  lappend north {*}[bus_order [list ${stream}_tdata* ${stream}_tvalid ${stream}_tready ${stream}_tlast ${stream}_tuser]]
}
set pin_margin 20.0
set north_pitch [expr {floor(($spine_x1 - $spine_x0 - 2 * $pin_margin) / ([llength $north] - 1) / $site_width) * $site_width}]
set x [snap [expr {($spine_x0 + $spine_x1 - $north_pitch * ([llength $north] - 1)) / 2}] 0 $site_width]
foreach name $north {
  place_pin -pin_name $name -layer Metal4 -location [list $x $die_height] -pin_size {0.2 1.0} -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

# West edge, north to south: AXI4-Lite by channel, then clocks and resets, then test
# ports. clk_core sits at mid-height, close to the middle of the clock tree.
set west [bus_order {s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*}]
set clock_index [llength $west]
lappend west clk_core clk_reg clk_test rst_core_n rst_reg_n
lappend west {*}[bus_order {test_mode scan_en scan_in* scan_out* scan_phase}]
set west_pitch 4.2
set y [snap [expr {$die_height / 2 + $clock_index * $west_pitch}] 0 0.42]
foreach name $west {
  place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -pin_size {1.0 0.2} -force_to_die_boundary
  set y [expr {$y - $west_pitch}]
}

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 11 "pin [$bterm getName] has no place on the edge"
  }
}

# synthesis buffers and ties
remove_buffers
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

write_db $build/2_floorplan.odb
