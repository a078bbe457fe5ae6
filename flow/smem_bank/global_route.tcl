# smem_bank global routing, repair on its parasitics, and antenna repair

source flow/smem_bank/load.tcl
set_propagated_clock [all_clocks]

# Layers
# Signals stay on met1 to met4, since met5 carries the straps that the top
# continues. The adjustments are set here and not for the placer, which
# would read them as cell inflation. met3 keeps all its tracks because every
# signal pin enters on it.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.40
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.10

# The incremental router used for repair and antennas refuses any overflow
# (GRT-0232), so the global route must end clean.
pin_access
global_route -congestion_iterations 50 \
  -congestion_report_file build/bank/5_1_congestion.rpt -verbose

# Repair on the routed estimate
estimate_parasitics -global_routing
report_slack "global route"
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -max_passes 10
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 5
detailed_placement
global_route -end_incremental -congestion_report_file build/bank/5_1_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_slack "after repair"

# Antennas
# The SRAM inputs carry the gate area of the run-time LEF copy, so nets into
# the macros are repaired too.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
global_connect

check_placement -verbose
check_antennas -report_file build/bank/5_1_antennas.rpt

write_guides build/bank/5_1_route.guide
write_db build/bank/5_1_grt.odb
