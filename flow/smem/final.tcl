# Final database of the top level smem

source $::env(TOP_ROOT)/flow/smem/setup.tcl

# A database from an earlier stage (TOP_FINAL_FROM=5_1_grt) gives an unrouted
# final view, for checking everything but the wiring.
read_db $::env(TOP_BUILD)/$::env(TOP_FINAL_FROM).odb
set ::clock_tree_built 1
read_constraints
set reports $::env(TOP_BUILD)/reports

# Plain fill in the sites that the decap fill left clear
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
check_power_grid -net VPWR
check_power_grid -net VGND

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 6_final
write_def $::env(TOP_BUILD)/6_final.def
write_verilog $::env(TOP_BUILD)/6_final.v

# Extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/6_final.spef
report_slack "final, one extraction"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_checks -path_delay max -group_path_count 5 -format end > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/6_final_hold.rpt
report_clock_skew
report_design_area
report_cell_usage
