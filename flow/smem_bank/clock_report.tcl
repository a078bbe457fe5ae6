# Clock tree of smem_bank at the typical corner: latency, skew and clock-pin slew

set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $cells
read_liberty build/bank/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(BANK_DB)
source flow/common/rc.tcl
if {[info exists ::env(BANK_SPEF)]} {
  read_spef $::env(BANK_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/smem_bank.sdc
set_propagated_clock [all_clocks]

# Clock pins of flops, clock gates and macros
set pins [all_registers -clock_pins]
foreach pin [get_pins -hierarchical */u_cell/CLK] {
  lappend pins $pin
}
foreach macro {u_sram0/u_macro u_sram1/u_macro} {
  lappend pins [get_pins $macro/clk0] [get_pins $macro/clk1]
}

set worst 0.0
set worst_pin ""
set latencies {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
foreach pin [all_registers -clock_pins] {
  lappend latencies [get_property $pin arrival_max_rise]
}
set latencies [lsort -real $latencies]
set count [llength $latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]

puts [format "clock pins: %d, worst slew %.3f ns at %s (limit 0.150)" [llength $pins] $worst $worst_pin]
puts [format "flop latency: min %.3f, mean %.3f, max %.3f ns over %d flops" \
  [lindex $latencies 0] $mean [lindex $latencies end] $count]
foreach macro {u_sram0/u_macro u_sram1/u_macro} {
  puts [format "%s clk0 latency %.3f ns" $macro [get_property [get_pins $macro/clk0] arrival_max_rise]]
}
report_clock_skew
