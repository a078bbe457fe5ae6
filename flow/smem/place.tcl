# Placement of the top level smem

source $::env(TOP_ROOT)/flow/smem/setup.tcl

read_db $::env(TOP_BUILD)/2_floorplan.odb
read_constraints
set_estimate_rc

set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Global placement
# Not timing-driven: in the first runs, with placement regions, the placer's
# own repair buffers joined no region and landed up to 1.5 mm from their nets
# (setup WNS -18 ns at ss against +4.7 ns without). Those runs also showed
# that a density of 0.5 packed the crossbar into half of its region, and that
# the routability mode inflated cells by 51% and left them piled on each
# other. At 0.3 without regions, the logic fills the south half of the column
# at 20 to 40% in 50 um bins and the global route ends without overflow
# (run r09).
global_placement -density 0.3

# Scan chains
source $::env(TOP_ROOT)/flow/smem/scan_stitch.tcl

# Port buffers and electrical repair
# Repair reads placement parasitics: without them it fell back on wire load
# models, found 7 slew violations, and left 11,770 pins over the limit.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Legal placement
save_stage 3_1_global
detailed_placement

# Setup repair
# The scheduler's issue logic is about 25 gates deep and misses the slow
# corner by some 9 ns at the sizes that synthesis gives.
estimate_parasitics -placement
report_slack "before setup repair"
repair_timing -setup -setup_margin 0.3 -max_passes 20
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VPWR
check_power_grid -net VGND

# Reports
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area
report_slack "placement"
report_checks -path_delay max -group_path_count 5 -format end > $reports/3_place_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_cell_usage

save_stage 3_place
write_def $::env(TOP_BUILD)/3_place.def
