# Session for the stages after placement: libraries, database, parasitics and constraints

source flow/common/libraries.tcl
read_db $::env(BANK_DB)

# The routed ECO takes the decap fill out before the estimate, which a cell
# removed after it leaves inconsistent (EST-0104 at the next insert_buffer)
if {[info exists ::env(BANK_DECAP_OUT)] && $::env(BANK_DECAP_OUT)} {
  source flow/common/decap.tcl
  remove_decap_fill
}
source flow/common/rc.tcl
estimate_parasitics -placement

# The port budgets count from the mean clock arrival once the tree is there,
# so the estimate above is read before the SDC.
if {[info exists ::env(BANK_TREE)] && $::env(BANK_TREE)} {
  set ::clock_tree_built 1
}

# Test controls and macro owner free, as in placement. scan_en and test_mode
# are held by case analysis in every sign-off mode, and their fanout trees run
# to 16 ns at ss, so their setup paths are left out here. Their hold paths and
# the shift paths through the scan muxes stay timed.
proc read_constraints {} {
  read_sdc constraints/smem_bank.sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
  unset_case_analysis $::owner_pin
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
read_constraints

set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedf*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc report_slack {label} {
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    puts [format "%s: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}
