# Constraints and timing reports of one routed level in one mode

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
set reports $::env(HANDOFF_REPORTS)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set cell_libraries $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Libraries
# The bank reads the SRAM's one typical view at every corner under the same
# library name, and the top reads the bank's model of each corner.
suppress_message STA 1140
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $cell_libraries/sky130_fd_sc_hd__$corner.lib
    if {$level eq "smem"} {
        read_liberty -corner $corner $::env(HANDOFF_BANK_VIEWS)/smem_bank_$corner.lib
    } else {
        read_liberty -corner $corner $::env(HANDOFF_BANK_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
    }
}
read_db $::env(HANDOFF_DB)

# Extracted parasitics, read ahead of the constraints as in sign-off
foreach corner $corners {
    read_spef -corner $corner $out/${level}_$corner.spef
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_ROOT)/constraints/$level.sdc
write_sdc -digits 4 $out/${level}_$mode.sdc

# Summary and worst paths at each corner
set summary [open $reports/${mode}_summary.rpt w]
foreach corner $corners {
    set line [format "%-9s %-5s %-13s setup WNS %8.3f TNS %10.3f  hold WNS %8.3f TNS %10.3f" $level $mode $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    puts $summary $line
    puts $line

    set report $reports/${mode}_$corner.rpt
    set paths [open $report w]
    puts $paths "$line\n"
    close $paths
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end >> $report
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $report
    report_checks -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $report
}
close $summary
