# Haskovo-SMEM top level, modes func, bist and shift (SIGNOFF_MODE, default func)

if {[info exists ::SIGNOFF_MODE]} {
    set ::smem_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set ::smem_mode $::env(SIGNOFF_MODE)
} else {
    set ::smem_mode func
}
if {$::smem_mode ni {func bist shift}} {
    error "smem.sdc: unknown mode $::smem_mode"
}

# Clocks
if {$::smem_mode eq "shift"} {
    set ::smem_clk_period 40.0
    set ::smem_reg_period 40.0
} else {
    set ::smem_clk_period 13.333
    set ::smem_reg_period 50.0
}
create_clock -name clk -period $::smem_clk_period [get_ports clk]
create_clock -name clk_reg -period $::smem_reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it gets 10% in place of 5%. Its cells
# exist only when the banks are read as netlists for flat timing.
set sram_cells [get_lib_cells -quiet */sky130_sram_2kbyte_1rw1r_32x512_8]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Test pins
if {$::smem_mode eq "shift"} {
    # Shift: the scan muxes select SI and every reset comes from its pin.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional and BIST: flops load D and resets come from the synchronisers.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Port groups
set requester_in [get_ports -filter "direction == input" {cpu0_* cpu1_* dma_* net_*}]
set requester_out [get_ports -filter "direction == output" {cpu0_* cpu1_* dma_* net_*}]
set register_in [get_ports -filter "direction == input" reg_*]
set register_out [get_ports -filter "direction == output" reg_*]
set reg_chain_in [get_ports {scan_in[19]}]
set reg_chain_out [get_ports {scan_out[19]}]
set core_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set core_control [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_reg [at_mean_arrival clk_reg]

# Requester ports
if {$::smem_mode eq "shift"} {
    set requester_in_max [expr {0.4 * $::smem_clk_period}]
    set requester_out_max [expr {0.4 * $::smem_clk_period}]
} else {
    set requester_in_max 5.3
    set requester_out_max 6.0
}
set_input_delay {*}$outside -max $requester_in_max $requester_in
set_input_delay {*}$outside -min 0.0 $requester_in
set_output_delay {*}$outside -max $requester_out_max $requester_out
set_output_delay {*}$outside -min 0.0 $requester_out

# Register port
if {$::smem_mode eq "shift"} {
    set register_max [expr {0.4 * $::smem_reg_period}]
} else {
    set register_max 22.0
}
set_input_delay {*}$outside_reg -max $register_max $register_in
set_input_delay {*}$outside_reg -min 0.0 $register_in
set_output_delay {*}$outside_reg -max $register_max $register_out
set_output_delay {*}$outside_reg -min 0.0 $register_out

# Scan and test ports, 40% of the period of the chain's clock
set_input_delay {*}$outside -max [expr {0.4 * $::smem_clk_period}] [concat $core_chain_in $core_control]
set_input_delay {*}$outside -min 0.0 [concat $core_chain_in $core_control]
set_output_delay {*}$outside -max [expr {0.4 * $::smem_clk_period}] $core_chain_out
set_output_delay {*}$outside -min 0.0 $core_chain_out
set_input_delay {*}$outside_reg -max [expr {0.4 * $::smem_reg_period}] $reg_chain_in
set_input_delay {*}$outside_reg -min 0.0 $reg_chain_in
set_output_delay {*}$outside_reg -max [expr {0.4 * $::smem_reg_period}] $reg_chain_out
set_output_delay {*}$outside_reg -min 0.0 $reg_chain_out

# Reset pins
if {$::smem_mode eq "shift"} {
    # In shift, test_mode takes both resets past the synchronisers to the
    # registers' reset pins, timed like the other test inputs.
    set_input_delay {*}$outside -max [expr {0.4 * $::smem_clk_period}] [get_ports rst_n]
    set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
    set_input_delay {*}$outside_reg -max [expr {0.4 * $::smem_reg_period}] [get_ports rst_reg_n]
    set_input_delay {*}$outside_reg -min 0.0 [get_ports rst_reg_n]
} else {
    # Outside shift, rst_n only enters the core synchroniser and rst_reg_n only
    # clears the clk_reg synchroniser, both asynchronous to their clock. We bound
    # the path to one period, counted from the pin, and drop the hold and removal
    # checks. The bound's capture side ignores the clock latency, so the input
    # delay counts from the ideal clock edge: counted from the mean clock arrival,
    # as the synchronous ports' budgets are, it left -1.79 ns at ss with a 40%
    # budget and -1.92 ns with none in the first two routed tops, since the tree
    # takes 9 to 12 ns to the registers there.
    set_input_delay -clock clk 0.0 [get_ports rst_n]
    set_input_delay -clock clk_reg 0.0 [get_ports rst_reg_n]
    set_max_delay -ignore_clock_latency -from [get_ports rst_n] $::smem_clk_period
    set_max_delay -ignore_clock_latency -from [get_ports rst_reg_n] $::smem_reg_period
    # The implementation flow leaves test_mode free, and so times the shift
    # mode's reset paths in this mode: it sets smem_time_reset_hold to keep
    # their hold and removal checks, and gives them shift's minimum input
    # delay itself (flow/smem/setup.tcl).
    if {![info exists ::smem_time_reset_hold] || !$::smem_time_reset_hold} {
        set_false_path -hold -from [get_ports rst_n]
        set_false_path -hold -from [get_ports rst_reg_n]
    }
}

# clk and clk_reg crossing
# The clocks are asynchronous. Every path between them ends in a two-flop
# synchroniser or in a register that the four-phase handshake keeps stable for at
# least two cycles of the receiving clock, so we bound the data path to one period
# of clk and drop the hold check, which has no meaning between unrelated edges.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg] $::smem_clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk] $::smem_clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
