# smem_bank constraints for the func, bist and shift modes

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func bist shift}} {
  error "smem_bank.sdc: unknown mode $mode"
}

# Clock
if {$mode eq "shift"} {
  set period 40.0
} else {
  set period 13.333
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
set shifting [expr {$mode eq "shift"}]
# scan_en and test_mode are static in each mode: high while the chains shift, low for mission and BIST traffic
set_case_analysis $shifting [get_ports {scan_en test_mode}]

# Macro owner
set owner_register {}
foreach register [all_registers -cells] {
  if {[string match *bist_own_q* [get_full_name $register]]} {
    lappend owner_register $register
  }
}
if {[llength $owner_register] != 1} {
  error "smem_bank.sdc: expected one bist_own_q register, found [llength $owner_register]"
}
set owner_pin [get_pins -of_objects $owner_register -filter "direction == output"]
if {!$shifting} {
  # The bank's own copy of bist_own is static within func and within bist, so each leg of the macro
  # multiplexer is timed in the mode that uses it, and the transfer into the register in both. The select
  # path from the register is covered by the idle macro cycle around every ownership change.
  set_case_analysis [expr {$mode eq "bist"}] $owner_pin
}

# Boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Derates, 5% on cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the derate of the cells
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# Slew
# The SRAM Liberty allows 0.04 ns on the address and mask pins, which no sky130hd driver reaches at ss.
# Those pins are held to the design limit instead.
set_max_transition 0.75 [current_design]

# Port budgets
# Every bank input lands on a register or a clock gate beside its pin and every
# output leaves a register, so the bank's part of a port path is a buffer, a
# short wire and a setup time, well inside 13.333 - 8.0 - 0.4 = 4.9 ns. The top
# keeps 8.0 ns (60% of the period) for its own register and up to 1 mm of
# repeated wire to the die center. In shift the top's part is longer: flat
# timing with the placed top put rst_n (through the test_mode bypass) at
# 19.2 ns and the top's capture of scan_out at 21.8 ns, against 16 ns each at
# 40% of the period, so inputs get 65% and outputs 50%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
  set input_budget [expr {0.65 * $period}]
  set output_budget [expr {0.5 * $period}]
} else {
  set input_budget 8.0
  set output_budget 8.0
}

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
