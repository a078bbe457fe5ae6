# Detailed routing of the top level smem

source $::env(TOP_ROOT)/flow/smem/setup.tcl

read_db $::env(TOP_BUILD)/5_1_grt.odb
set ::clock_tree_built 1
read_constraints
set reports $::env(TOP_BUILD)/reports

# Decap fill
source $::env(TOP_ROOT)/flow/common/decap.tcl
insert_decap_fill 2

# Detailed route
# Twenty passes bound the run; markers left after them stand in the report.
set_routing_layers -signal met1-met5 -clock met3-met5
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 20 -verbose 1
save_stage 5_route_drt

# Antennas left after detailed routing get diodes and one more detailed route,
# twice. After detailed routing the repair has only diodes: five rounds at a
# margin of 30% put 16,056 in for 1,061 nets and left 270 (run r09). In r11
# one round took 190 nets to 24, 16 of them on nets without a diode.
for {set round 1} {$round <= 2} {incr round} {
    if {[check_antennas -report_file $reports/5_route_antenna_$round.rpt] == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
    detailed_route -output_drc $reports/5_route_drc_$round.rpt -droute_end_iter 20 -verbose 1
}
check_antennas -report_file $reports/5_route_antenna.rpt

save_stage 5_route
