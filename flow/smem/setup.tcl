# Views and corners shared by the top's own stages

set platform $::env(PLATFORM_DIR)
set cell_libraries $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corners {ss_100C_1v60 ff_n40C_1v95}

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(TOP_BANK_LEF)

# The bank views are written one corner a session, so each carries its own
# clock-to-output and insertion delay.
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $cell_libraries/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $::env(TOP_BANK_VIEWS)/smem_bank_$corner.lib
}

proc save_stage {name} {
    write_db $::env(TOP_BUILD)/$name.odb
    puts "saved $::env(TOP_BUILD)/$name.odb"
}

proc report_slack {label} {
    foreach corner $::corners {
        puts [format "%s: %s setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
}

# The flow leaves the test pins free, so that repair buffers their nets and the
# paths of every mode are timed at once. Sign-off holds them per mode. Their
# setup paths end only in states that case analysis fixes in every mode, so
# they are left out here, and their hold paths stay timed.
#
# The reset pins reach the registers past the synchronisers only through the
# test_mode bypass, which sign-off times in shift alone (40 ns). With test_mode
# free, the functional bound of one period ignoring latency, counted from the
# mean clock arrival (about 9 ns at ss), would fall on the whole reset tree,
# so their setup is left out here; the only functional path, from each pin
# to its synchroniser, is a buffer or two. smem_time_reset_hold keeps their
# hold and removal checks, which the functional mode drops: without them the
# first routed top missed removal in shift by 0.077 ns at ss on rst_reg_n.
proc read_constraints {} {
    set ::smem_time_reset_hold 1
    read_sdc $::env(TOP_ROOT)/constraints/smem.sdc
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_false_path -setup -from [get_ports {scan_en test_mode rst_n rst_reg_n}]
    # Shift's minimum input delay on the reset pins: zero at the mean clock
    # arrival (the functional modes count from the ideal edge)
    set_input_delay {*}$::outside -min 0.0 [get_ports rst_n]
    set_input_delay {*}$::outside_reg -min 0.0 [get_ports rst_reg_n]
}

# Top-level nets are long and run on met3 to met5, so met1 overstates them.
proc set_estimate_rc {} {
    source $::platform/setRC.tcl
    set_wire_rc -signal -layer met3
    set_wire_rc -clock -layer met4
}

# Legal placement
# A cell that the legaliser can't place within its default reach is reported
# with its place, and the legaliser runs again with a reach of 2 by 0.5 mm.
proc legalize {} {
    if {[catch {detailed_placement} message]} {
        puts "legalize: $message"
        detailed_placement -max_displacement {2000 500}
    }
}
