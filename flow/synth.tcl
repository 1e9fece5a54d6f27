yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
set build $::env(FLOW_BUILD)
set rtl_files $::env(RTL_FILES)
set lanes $::env(LANES)

# scan flops come in at the scan stage, clock gates only through the wrapper
set dont_use {
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_*
  sg13g2_dlygate4sd*
  sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_dfrbp_* sg13g2_dfrbpq_2
  sg13g2_dl*
}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

proc elaborate {lanes} {
  global cell_lib sram_lib rtl_files
  design -reset
  read_liberty -lib -overwrite $cell_lib
  read_liberty -lib -overwrite $sram_lib
  read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top tbd_integrator -G LANES=$lanes {*}$rtl_files
  setattr -unset init
  hierarchy -check -top tbd_integrator
}

proc map_cells {} {
  global cell_lib dont_use_args build
  # names of inferred flops become their register names
  yosys rename -wire t:*DFF*
  dfflibmap -liberty $cell_lib {*}$dont_use_args
  opt
  setundef -zero
  abc -script [file dirname [info script]]/abc.script -liberty $cell_lib {*}$dont_use_args \
    -constr $build/abc.constr -D 8000
  opt_clean -purge
  hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
}

set constr [open $build/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 10.0"
close $constr

# cell count per unit at both lane counts
foreach count_lanes {8 4} {
  elaborate $count_lanes
  synth -run :fine
  splitnets
  synth -run fine:check
  map_cells
  tee -q -o $build/cells_lanes$count_lanes.txt stat -top tbd_integrator -liberty $cell_lib -liberty $sram_lib
}

# netlist
elaborate $lanes
setattr -set synchronizer 1 sync_cell*/t:sg13g2_dfrbpq_1

# The bank pairs and the merge are mapped as modules and flattened afterwards, so their
# cells keep the instance path in their names and placement can fence them by name.
# It also keeps each pair's own BIST control registers, which flat synthesis merges.
setattr -mod -set keep_hierarchy 1 bank_pair* bank_merge*
synth -flatten -run :fine
splitnets
synth -flatten -run fine:check
map_cells
setattr -mod -unset keep_hierarchy
flatten

# names of the flattened cells
tee -q -o $build/flattened_cells.txt select -list {c:$flatten*}
set stream [open $build/flattened_cells.txt]
set count 0
yosys cd tbd_integrator
foreach line [split [read $stream] \n] {
  if {![regexp {^[^/]+/\$flatten\\(.*?)\.\$} $line -> path]} {
    continue
  }
  set old [string range $line [string first / $line]+1 end]
  incr count
  yosys rename $old "\\$path.cell_$count"
}
close $stream
yosys cd ..

splitnets
opt_clean -purge
check -assert -mapped
tee -q -o $build/synth_stat.txt stat -liberty $cell_lib -liberty $sram_lib

# standard cell area, the macros left out
tee -q -o $build/synth_stat.json stat -json -liberty $cell_lib
set stat_file [open $build/synth_stat.json]
regexp {"area":\s*([0-9.]+)} [read $stat_file] -> cell_area
close $stat_file
set area_file [open $build/synth_area.txt w]
puts $area_file [format %.1f $cell_area]
close $area_file
# synchronizer stages stay plain flops through scan
tee -q -o $build/synchronizers.txt select -list a:synchronizer

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
