# Abstract and timing view of the placed bank controller at one corner
#
# Each corner gets its own session. With several corners loaded, the fast view
# would get the slow clock-to-output and hide hold misses at the top.

set corner $::env(TOP_CORNER)
set views $::env(TOP_BUILD)/views
file mkdir $views

read_db $::env(TOP_BANK_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_liberty $::env(TOP_ROOT)/build/bank/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
if {![file exists $sram_liberty]} {
    set sram_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
}
read_liberty $sram_liberty

# Bank constraints without the input driver
# write_timing_model would count the driving cell into every arc, which the
# top's own drivers then count again.
set source [open $::env(TOP_ROOT)/constraints/smem_bank.sdc]
set lines [split [read $source] "\n"]
close $source
set views_sdc $views/smem_bank_views.sdc
set target [open $views_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $target
read_sdc $views_sdc

source $::env(TOP_ROOT)/flow/common/rc.tcl
estimate_parasitics -placement

write_timing_model -library_name smem_bank_$corner -cell_name smem_bank $views/smem_bank_$corner.lib
puts "wrote $views/smem_bank_$corner.lib"
if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $views/smem_bank.lef
    puts "wrote $views/smem_bank.lef"
}
