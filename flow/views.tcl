source [file dirname [info script]]/setup.tcl

set view $::env(VIEW)
set views $build/views
file mkdir $views
set design tbd_integrator
set ::clock_tree_built 1

set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib}
  typ {sg13g2_stdcell_typ_1p20V_25C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib}
}

proc write_scaled_spef {source target scale} {
  set input [open $source]
  set output [open $target w]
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
    utl::error FLW 83 "$source has no capacitance unit to scale"
  }
}

# one group of views a session
switch $view {
  layout {
    load_block $build/final.odb

    # netlist without fill
    set fill_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_fill_* $master] && $master ni $fill_cells} {
        lappend fill_cells $master
      }
    }
    write_verilog -remove_cells $fill_cells $views/$design.v

    # The abstract as written has no antenna data and blocks the supply taps on TopMetal1.
    # flow/abstract.py completes it once every session has passed.
    write_abstract_lef -bloat_occupied_layers $views/${design}_abstract.lef

    # parasitics per corner
    # The kit's rules are nominal only. The slow and fast files scale the capacitance
    # by the spread of the kit's other rule sets, as sign-off does, so that the timing
    # models see the same wires as the sign-off corners.
    if {![design_is_routed]} {
      utl::error FLW 81 "final.odb is not routed, so extraction would give no wire parasitics"
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file [file dirname $kit]/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set nominal $views/${design}_nominal.spef
    write_spef $nominal
    if {![file exists $nominal]} {
      utl::error FLW 82 "extraction wrote no parasitics"
    }
    foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
      write_scaled_spef $nominal $views/${design}_$corner.spef $scale
    }
    file delete $nominal
  }

  slow - typ - fast {
    # One corner a session, because with several loaded the fast model takes the slow
    # clock-to-output.
    read_db $build/final.odb
    read_liberty $kit/sg13g2_stdcell/lib/[lindex [dict get $corner_files $view] 0]
    read_liberty $kit/sg13g2_sram/lib/[lindex [dict get $corner_files $view] 1]
    read_spef $views/${design}_$view.spef

    # The model must not carry the board's driver into every arc, so the driving
    # cells of the constraints are skipped in this session.
    # Nor the board's load: write_timing_model sets the port loads aside, but the
    # constraints time the design while they are read (at_mean_arrival), and the wire
    # parasitics reduced then keep the 10 fF load. Each clock-to-output table then
    # counted it twice: eco-8's models were 61 ps late at s_axil_rdata[27] at the slow
    # corner (6.112 against 6.051 ns; 6.051 ns at the table's own 4.2 fF, the arrival
    # with the load).
    rename set_driving_cell board_driving_cell
    proc set_driving_cell {args} {}
    rename set_load board_load
    proc set_load {args} {}
    read_sdc $::env(SDC_FILE)
    rename set_driving_cell {}
    rename board_driving_cell set_driving_cell
    rename set_load {}
    rename board_load set_load

    write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib

    # early clock-to-output
    # write_timing_model gives every clock-to-output arc the late arrival alone, so a chip
    # that reads only this model takes output hold from the late path (2.3 ns late on
    # video_tready at the slow corner in eco-4). The early model moves each arc by the gap
    # between the late and the early arrival at its port, measured as the model is
    # written, without derate or source latency. The chip reads it with read_liberty -min.
    unset_timing_derate
    set_clock_latency -source 0 [all_clocks]
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set gaps {}
    set largest 0.0
    foreach port [all_outputs] {
      set name [get_full_name $port]
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach edge {rise fall} {
        set arrivals {}
        foreach side {min max} {
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp { clk_src } [$path tag]]} {
              dict lappend arrivals $side [$path arrival]
            }
          }
          $paths finish
        }
        if {[dict exists $arrivals min] && [dict exists $arrivals max]} {
          set gap [expr {1e9 * ([tcl::mathfunc::max {*}[dict get $arrivals max]] - [tcl::mathfunc::min {*}[dict get $arrivals min]])}]
          dict set gaps $name $edge $gap
          set largest [expr {max($largest, $gap)}]
        }
      }
    }

    set late [open $views/${design}_$view.lib]
    set early [open $views/${design}_${view}_early.lib w]
    set pin ""
    set table ""
    set clocked 0
    set moved 0
    while {[gets $late line] >= 0} {
      if {[regexp {^library \((\S+)\)} $line -> library]} {
        set line "library (${library}_early) \{"
      } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set clocked 0
      } elseif {[regexp {^\s*timing\(\)} $line]} {
        set clocked 0
        set table ""
      } elseif {[regexp {timing_type : (rising|falling)_edge;} $line]} {
        set clocked 1
      } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
      } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
        set table ""
      } elseif {$clocked && $table ne "" && [regexp {^(\s*values\(")([^"]*)(".*)$} $line -> head values tail]} {
        if {![dict exists $gaps $pin $table]} {
          utl::error FLW 84 "no early arrival at $pin ($table) for the early model"
        }
        set gap [dict get $gaps $pin $table]
        set shifted {}
        foreach value [split $values ","] {
          lappend shifted [format %.5f [expr {[string trim $value] - $gap}]]
        }
        set line "$head[join $shifted ,]$tail"
        incr moved
      }
      puts $early $line
    }
    close $late
    close $early
    utl::info FLW 85 "early model: $moved clock-to-output tables moved, largest gap [format %.3f $largest] ns"
  }

  func - shift - capture {
    load_block $build/final.odb
    read_spef -corner slow $views/${design}_slow.spef
    read_spef -corner fast $views/${design}_fast.spef
    read_sdc constraints/$view.sdc
    write_sdc -no_timestamp $views/${design}_$view.sdc
  }

  default {
    utl::error FLW 80 "unknown view $view"
  }
}
