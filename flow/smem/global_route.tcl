# Global routing of the top level smem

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
# Signals use met1 to met5 and the clock trees met3 to met5. About 1,700 nets
# run north and south through the column (the port buses and the controllers'
# request lanes), so the vertical layers keep almost all their tracks for
# global routing; at 0.2 on met2 the column overflowed by 35,000 even at
# 760 um. met1, which carries the cell pins, keeps a share back.
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.05
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.0
set_global_routing_layer_adjustment met5 0.0

# Global route
global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "global route"

# No repair here
# The incremental router that repair and antenna repair use refuses a design
# with overflow left (GRT-0232). Repairing and routing the whole design again
# took 25 minutes and left setup at -1.15 ns, and antenna repair then put
# 8,373 diodes in and was still rerouting after 45 minutes. Antennas are
# repaired after detailed routing, and timing stands as the clock tree stage
# repaired it.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_global_electrical.rpt
check_placement -verbose
save_stage 5_1_grt

