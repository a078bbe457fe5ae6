# Global routing of the top level smem, with timing and antenna repair

source $::env(TOP_ROOT)/flow/smem/setup.tcl

read_db $::env(TOP_BUILD)/4_cts.odb
set ::clock_tree_built 1
read_constraints
source $::env(TOP_ROOT)/flow/smem/capture_hold.tcl
set_estimate_rc
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# Layers
# Signals use met1 to met5 and the clock trees met3 to met5. With the logic
# placed without regions, the global route with almost every track open
# (met1 0.3, met2 and met3 0.05, met4 and met5 0) ended without overflow at
# 27% on met2 and 16% on met4, so the layers hold back the shares that leave
# the detailed router room: the r07 layout, routed globally on nearly every
# track, began its detailed route with 64,262 markers.
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0.05

# Global route
# It must end without overflow, since the incremental router that repair and
# antenna repair use refuses any (GRT-0232).
global_route -congestion_iterations 30 \
    -congestion_report_file $reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "global route"


# Repair on the routed estimate
# Slew is repaired with half the limit to spare, for the diodes that follow.
# At a margin of 20%, 16 diodes on controller outputs and long broadcast nets
# stood over the limit after them, and repair after diode insertion stops
# with EST-0104 in this session.
global_route -start_incremental
repair_design -slew_margin 50 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -max_passes 10
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 5
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_slack "after repair"

# Antennas
# The detailed router follows this route, so its antennas are repaired here,
# where the repair can also lift a wire to the layer above (a jumper). Up to
# run r09 diodes went in first, in a session of their own, and a new global
# route and timing repair followed. Every new route broke the rule on other
# nets, and after three diode rounds and one more after detailed routing
# the top carried 10,817 diodes, up to 45 on a net, and 153 diodes stood
# over the slew limit. With the controller inputs buffered (place.tcl) one
# repair of the final route is left.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 10
global_connect
check_antennas -report_file $reports/5_1_antennas.rpt
estimate_parasitics -global_routing
report_slack "after antenna repair"

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_global_electrical.rpt
check_placement -verbose
save_stage 5_1_grt
