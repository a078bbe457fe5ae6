# Extracted parasitics and timing model of the routed smem at one corner

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set rules [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]

# One corner a session, so that the fast model keeps its own clock-to-output
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(HANDOFF_BANK_VIEWS)/smem_bank_$corner.lib
read_db $::env(HANDOFF_DB)

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics \
    -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre
write_spef $out/smem_$corner.spef
read_spef $out/smem_$corner.spef

# Constraints without driving cells
# write_timing_model would count the buf_2 on every input, the clock ports
# included, into each arc, and the parent adds its own drivers.
set source [open $::env(HANDOFF_ROOT)/constraints/smem.sdc]
set lines [split [read $source] "\n"]
close $source
set constraints $::env(HANDOFF_WORK)/smem_model_$corner.sdc
set copy [open $constraints w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $copy

# The functional constraints with the test pins left free, so that the model
# carries the arcs of every mode, and with the reset pins' hold and removal
# checks, which the functional mode alone would drop.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set ::smem_time_reset_hold 1
read_sdc $constraints
unset_case_analysis [get_ports {scan_en test_mode}]

write_timing_model -library_name smem_$corner -cell_name smem $out/smem_$corner.lib
puts "views: $corner written to $out"
