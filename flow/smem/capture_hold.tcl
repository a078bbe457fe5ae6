# Hold for the registers that capture controller outputs
# The controller's budgets let an output change at its reference edge, and
# these registers, clocked up to 1.1 ns (ss) after it, needed more hold than
# that in the routed r11 top. Repair here gives their paths 0.5 ns more at ff
# (about 1.3 ns at ss). The sign-off SDC is unchanged.
set listing [open $::env(TOP_BUILD)/crossing_registers.txt]
set capture_pins {}
foreach line [split [string trim [read $listing]] "\n"] {
    lassign $line name role
    if {$role eq "capture"} { lappend capture_pins [get_pins $name/CLK] }
}
close $listing
set_clock_uncertainty -hold 0.55 $capture_pins
puts "capture registers: [llength $capture_pins] with 0.5 ns more hold"
