# smem_bank fill, supplies, and the final database, DEF and netlist

read_db build/bank/5_2_eco.odb

# Plain fill in the sites that the decap fill left clear
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
global_connect

write_db build/bank/6_final.odb
write_def build/bank/6_final.def

# Netlist without fill and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(fill|tapvpwrvgnd)_} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical build/bank/6_final.v
report_design_area
