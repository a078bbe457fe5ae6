# smem_bank detailed routing

read_db build/bank/5_1_grt.odb
set_thread_count 8
set_routing_layers -signal met1-met4 -clock met3-met4

# Decap fill
source flow/common/decap.tcl
insert_decap_fill 2

# The markers left at the SRAM pins stop falling after about eight passes
# (230 at the tenth), and each later pass takes over ten minutes, so the
# router stops at the tenth.
detailed_route \
  -output_drc build/bank/5_route_drc.rpt \
  -droute_end_iter 10 \
  -verbose 1

# Antennas left by the routed wires
# Each round of repair costs another run of the router, so at most one.
set rounds 0
while {[check_antennas -report_file build/bank/5_route_antennas.rpt] && $rounds < 1} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  global_connect
  detailed_route \
    -output_drc build/bank/5_route_drc.rpt \
    -droute_end_iter 10 \
    -verbose 1
  incr rounds
}

# Router's markers
set markers 0
set report [open build/bank/5_route_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
puts "route: $markers markers left by the router"

write_db build/bank/5_route.odb
