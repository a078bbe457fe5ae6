# Timing and area of a placed smem_bank, in the mode named by SIGNOFF_MODE

source flow/common/libraries.tcl
read_db $::env(BANK_DB)
read_sdc constraints/smem_bank.sdc
source flow/common/rc.tcl
estimate_parasitics -placement

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set report [file rootname $::env(BANK_DB)]_$mode.rpt
puts "report: $mode mode, paths in $report"

report_design_area

# Unclocked registers, unconstrained endpoints and the like stop the flow
set checks [file rootname $::env(BANK_DB)]_${mode}_checks.rpt
check_setup -verbose > $checks
if {[file size $checks] > 0} {
  error "report: check_setup found problems in $mode mode, see $checks"
}
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
  puts [format "%s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}

report_checks -path_delay max -corner ss_100C_1v60 -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 3 > $report
report_checks -path_delay min -corner ff_n40C_1v95 -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators
