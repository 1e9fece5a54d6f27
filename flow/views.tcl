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
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # The rules hold one process corner, so every corner's SPEF is the same extraction.
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file /opt/orfs/flow/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    write_spef $views/$design.spef
    foreach corner [dict keys $corner_files] {
      file copy -force $views/$design.spef $views/${design}_$corner.spef
    }
    file delete $views/$design.spef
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
    rename set_driving_cell board_driving_cell
    proc set_driving_cell {args} {}
    read_sdc $::env(SDC_FILE)
    rename set_driving_cell {}
    rename board_driving_cell set_driving_cell

    write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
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
