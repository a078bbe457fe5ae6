# smem_bank hand-off views for one corner: extracted parasitics, timing model and abstract

set corner $::env(BANK_CORNER)
set views build/bank/views
set rules [dict create \
  ss_100C_1v60 max \
  tt_025C_1v80 nom \
  ff_n40C_1v95 min]

# One corner a session: with several loaded, every model takes the slow
# corner's clock-to-output and the top would miss hold at the fast one.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db build/bank/6_final.odb

# Parasitics from the kit's extraction rules for the corner
define_process_corner -ext_model_index 0 X
extract_parasitics \
  -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre
write_spef $views/smem_bank_$corner.spef
read_spef $views/smem_bank_$corner.spef

# Constraints without the port driving cell
# write_timing_model would count the buf_2 on the clk port into every arc, and
# the top adds its own driver. The test controls and the macro owner are left
# free, so the model holds the arcs of every mode.
set source [open constraints/smem_bank.sdc]
set text [read $source]
close $source
set constraints $views/smem_bank_views.sdc
set copy [open $constraints w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $copy

set ::clock_tree_built 1
read_sdc $constraints
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis $owner_pin
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name smem_bank_$corner -cell_name smem_bank $views/smem_bank_$corner.lib
if {$corner eq "tt_025C_1v80"} {
  write_abstract_lef -bloat_occupied_layers $views/smem_bank.lef
}
