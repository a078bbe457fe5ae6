# Mean clock arrival at the bank controller's registers, one corner a session
#
# The controller's port budgets count from its register nearest this mean,
# which lies well below the latest arrival that its timing view gives as the
# clock pin's max_clock_tree_path (3.2 against 4.5 ns at ss for the r10
# controller). The top's tree balances its own registers against it.

set corner $::env(TOP_CORNER)

read_db $::env(TOP_BANK_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(TOP_BANK_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Constraints as the timing views read them, without the input driver
set source [open $::env(TOP_ROOT)/constraints/smem_bank.sdc]
set lines [split [read $source] "\n"]
close $source
set constraints $::env(TOP_BUILD)/bank/smem_bank_clock_$corner.sdc
set target [open $constraints w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $target
set ::clock_tree_built 1
read_sdc $constraints

set parasitics $::env(TOP_BANK_VIEWS)/smem_bank_$corner.spef
if {![file exists $parasitics]} {
    error "no controller parasitics at $corner ($parasitics)"
}
read_spef $parasitics

set mean [mean_clock_arrival clk]
if {$mean <= 0.0} {
    error "no clock arrival at the controller's registers"
}
set output [open $::env(TOP_BANK_CLOCK) a]
puts $output [format "%s\t%.4f" $corner $mean]
close $output
puts [format "bank clock: %s mean register arrival %.4f ns" $corner $mean]
