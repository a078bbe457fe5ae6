# smem_bank clock tree and timing repair

source flow/smem_bank/load.tcl

# Tree
# One tree from the clk pin to the 324 free flops, the 60 clock gates and the
# four macro clock pins, with a tree of its own below each gate. The gates and
# macro pins are clustered within 100 um: the default paired the capture gates
# on both sides of an SRAM, and global routing ran that leaf across the macro.
# Clock nets keep default rules, so that global routing needs no second round
# to drop them.
report_slack "before the tree"
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -apply_ndr none \
  -macro_clustering_max_diameter 100 \
  -repair_clock_nets

# Port driver
# The tree's root stands among its sinks, about 1 mm of wire from the clk pin,
# and the buf_2 that the SDC puts on the port takes 1.3 ns at ss to drive that
# wire. A clkbuf_16 beside the pin drives it instead, ahead of both branches.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set core_x1 [expr {[[$block getCoreArea] xMax] / double($dbu)}]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net clk \
  -location [list [expr {$core_x1 - 10.0}] $pin_y] -buffer_name clkbuf_port -net_name clk_port

# Clock-pin slew
# The tree leaves a few sinks on long branch wires: the capture gates beside
# the macros, which are clustered across the die, and flops next to a branch
# point. Each sink over 0.2 ns at ss (about 0.15 ns at tt) gets a clkbuf_4 of
# its own beside it.
estimate_parasitics -placement
set sinks [all_registers -clock_pins]
foreach pin [get_pins -hierarchical */u_cell/CLK] {
  lappend sinks $pin
}
foreach macro {u_sram0/u_macro u_sram1/u_macro} {
  lappend sinks [get_pins $macro/clk0] [get_pins $macro/clk1]
}
set slow {}
foreach pin $sinks {
  if {[get_property $pin slew_max] > 0.2} {
    lappend slow $pin
  }
}
foreach pin $slow {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $pin -location [list $x $y] \
    -buffer_name clkbuf_pin -net_name clk_pin
}
puts "cts: [llength $slow] clock pins buffered for slew"
detailed_placement

source flow/smem_bank/port_clock.tcl

# Port budgets follow the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_slack "after the tree"

# Repair
# Hold is repaired with 0.12 ns to spare at both corners. About a thousand
# buffers go in, most of them on shift paths and inputs.
repair_timing -setup -setup_margin 0.1 -max_passes 10
repair_timing -hold -hold_margin 0.12 -max_buffer_percent 10
detailed_placement

# Legalising the hold buffers moves cells up to 100 um, so setup is repaired
# once more from the legal places.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -max_passes 10
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_slack "after repair"
report_clock_skew
report_clock_latency
report_design_area

write_db build/bank/4_cts.odb
