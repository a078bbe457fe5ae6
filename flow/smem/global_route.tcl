# Global routing of the top level smem and its first antenna repair

source $::env(TOP_ROOT)/flow/smem/setup.tcl

read_db $::env(TOP_BUILD)/4_cts.odb
set ::clock_tree_built 1
read_constraints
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

# Antennas
# Diodes go in here, ahead of timing repair, which then sees their load.
# Repaired the other way round (five rounds at a margin of 30%), the global
# route took 17,976 diodes, still broke the rule on 293 nets, and left 785
# pins over the slew limit, up to 2.38 ns on nets with a dozen diodes. Repair
# in the session that placed the diodes stopped with EST-0104, even after a
# new global route, so it runs in a session of its own
# (global_route_repair.tcl), which routes the design again and repairs the
# antennas of that route once more. The controllers' pins carry the antenna
# values of the cells behind them (flow/smem/bank_lef.py).
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 10
global_connect
check_placement -verbose
save_stage 5_1_antennas
