set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(FLOW_BUILD)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

# libraries and design
proc load_block {source} {
  global kit sram
  if {[file extension $source] eq ".v"} {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/$sram.lef
  } else {
    read_db $source
  }

  define_corners slow fast
  read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib

  # routing settings need the tracks, which the floorplan makes
  if {[file extension $source] eq ".v"} {
    read_verilog $source
    link_design tbd_integrator
  } else {
    stage_settings
  }
}

# stage settings
proc stage_settings {} {
  set_dont_use {
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_2 sg13g2_sdfbbp_*
    sg13g2_dlygate4sd*
    sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_dfrbp_* sg13g2_dfrbpq_2
    sg13g2_dl*
  }

  # wire parasitics before extraction
  # The technology LEF's capacitance is about half of what extraction gives, so every
  # estimate before route-7 read wires as too light: route-6 met setup at global route
  # and missed it by 7.4 ns once extracted. The layer values below are a least-squares
  # fit of route-6's extracted nets (scripts/rc_fit.py on its routed DEF and the sign-off
  # run's typical SPEF, 48,805 nets, median error 9.7% on nets over 10 fF). Sign-off
  # scales capacitance by 1.12 at the slow corner and 0.88 at the fast one, and so does
  # the flow. Metal1 and TopMetal1 carry too little wire for a fit: their resistance is
  # the LEF's sheet resistance over the minimum width, and their capacitance an estimate
  # (the Metal2 fit for Metal1, half of it for the wide TopMetal1).
  set fit {
    Metal1 8.4375e-04 1.3474e-04
    TopMetal1 1.2805e-05 0.6737e-04
    Metal2 4.3774e-04 1.3474e-04
    Metal3 4.4063e-04 1.7772e-04
    Metal4 4.3893e-04 1.8062e-04
    Metal5 4.3960e-04 2.0971e-04
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach {layer r c} $fit {
      set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -corner $corner -via $via -resistance 2.0e-02
    }
    set_layer_rc -corner $corner -via TopVia1 -resistance 4.0e-03
    # signals mostly on Metal2 and Metal3, clocks on Metal4 and Metal5
    set_wire_rc -corner $corner -signal -resistance 4.39e-04 -capacitance [expr {1.56e-04 * $scale}]
    set_wire_rc -corner $corner -clock -resistance 4.39e-04 -capacitance [expr {1.95e-04 * $scale}]
  }

  # routing layers
  # Signals stay on Metal2 to Metal5. The global router takes Metal5 over a bank to be
  # blocked when it is the top layer and the bank covers Metal4, so TopMetal1 is given to
  # the router with no capacity, and Metal5 over the banks stays open for east-west wires.
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

  # Metal2 carries every macro pin and most cell pins, so it is derated hardest.
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  set_global_routing_layer_adjustment TopMetal1 1.0
}

# legalization
# The legalizer places a fence's cells one by one, each within 500 sites and 100 rows of
# where it stands. When one finds no site it starts the whole fence again from the
# fence's corners, each cell within the same reach of its nearest corner, and stops
# (DPL-0017) when one finds none there. settle_cells (channels.tcl) keeps fence cells
# inside their fences, which removes the cause seen so far. A failed legalization leaves
# the database as it was, so it is tried again with a wider reach, in microns; a fence
# cell moved further than 150 um is reported, since it shows a fence started from its
# corners.
proc legalize {} {
  set block [ord::get_db_block]
  set before {}
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      dict set before $inst [$inst getLocation]
    }
  }
  set reaches {default {600 800} {3000 2000}}
  set done 0
  foreach reach $reaches {
    if {$reach eq "default"} {
      set failed [catch {detailed_placement} message]
    } else {
      set failed [catch {detailed_placement -max_displacement $reach} message]
    }
    if {!$failed} {
      if {$reach ne "default"} {
        utl::info FLW 141 "legalized with a reach of $reach um"
      }
      set done 1
      break
    }
    utl::warn FLW 140 "legalization with a reach of $reach failed: $message"
  }
  if {!$done} {
    utl::error FLW 142 "legalization failed at every reach ($reaches)"
  }
  set dbu [$block getDbUnitsPerMicron]
  set far 0
  set worst 0
  dict for {inst location} $before {
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > 150} {
      incr far
    }
  }
  if {$far > 0} {
    utl::warn FLW 143 [format "%d fence cells moved over 150 um in legalization (at most %.1f um): a fence may have been placed from its corners" $far $worst]
  }
}

# longest wire that repair leaves unbuffered, in um
# Route-6's slowest paths crossed the die through single buffers on 1 to 2 mm nets.
# The resizer's own optimum is over 3 mm, so the limit only breaks up the longest nets.
set max_wire_length 1000

# tracks
proc make_block_tracks {} {
  # Tracks on every routing layer follow the cells' pin grid, 0.48 um across and
  # 0.42 um up, because the technology pitches of the vertical layers miss it.
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}
