source [file dirname [info script]]/setup.tcl
load_block $build/5_place.odb
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# A read costs 68.9 pJ and a write 80.0 pJ at the typical corner. Fifteen reads and one
# write a cycle at 115 MHz give each bank its share of 128 mW, which the Liberty power
# of the macros does not model.
set bank_power [expr {(15 * 68.9e-12 + 80.0e-12) * 115e6 / 16}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    set_pdnsim_inst_power -inst [$inst getName] -power $bank_power -corner slow
  }
}

# the six taps of each net are its only sources
set_pdnsim_net_voltage -net VDD -voltage 1.20
set_pdnsim_net_voltage -net VSS -voltage 0.0
report_power -corner slow > $reports/grid_power.txt
analyze_power_grid -net VDD -corner slow -voltage_file $reports/grid_VDD.csv
analyze_power_grid -net VSS -corner slow -voltage_file $reports/grid_VSS.csv
