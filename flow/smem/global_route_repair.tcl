# Repair on the global route of the top level smem, with the first diodes in place, and antenna repair of its route

source $::env(TOP_ROOT)/flow/smem/setup.tcl

read_db $::env(TOP_BUILD)/5_1_antennas.odb
set ::clock_tree_built 1
read_constraints
set_estimate_rc
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set reports $::env(TOP_BUILD)/reports

# Layers as in the first session (global_route.tcl)
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0.05

global_route -congestion_iterations 30 \
    -congestion_report_file $reports/5_congestion_antennas.rpt -verbose
estimate_parasitics -global_routing
report_slack "with the first diodes"

# Repair on the routed estimate
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -max_passes 10
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 5
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_slack "after repair"

# Antennas of this route
# The detailed router follows this route, so its antennas are repaired here,
# where the repair can also lift a wire to the layer above (a jumper). The
# diodes of the first session are kept. With the first session's repair
# alone, this route broke the rule on 1,116 nets, and repair after detailed
# routing, which has only diodes, put 16,056 in and left 270 nets.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 10
global_connect
check_antennas -report_file $reports/5_1_antennas.rpt
estimate_parasitics -global_routing
report_slack "after antenna repair"

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_global_electrical.rpt
check_placement -verbose
save_stage 5_1_grt
