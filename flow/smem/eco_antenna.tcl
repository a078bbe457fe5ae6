# Antenna rounds of the routed top level smem, after the ECO (eco.tcl)

source $::env(TOP_ROOT)/flow/smem/setup.tcl
source $::env(TOP_ROOT)/flow/smem/eco_procs.tcl
source $::env(TOP_ROOT)/flow/common/decap.tcl

read_db $::env(TOP_BUILD)/5_2_eco.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal met1-met5 -clock met3-met5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(TOP_BUILD)/reports

# A pin that still breaks a rule after those rounds sits at the end of a long
# run on one layer. The rebuilt 1.1 top (r18) kept three: a met1 run of 2,180
# (side-area ratio, limit 400) into the buf_4 guard placed above, and met2
# runs of 2,745 and 829 into a register's D and a clock gate's SCE, where
# the limit stood at 400, so that no diode counted at that layer. A buf_16 in
# front of the pin takes the run on a gate of 1.485 um2, six to twelve times
# the gates that broke the rule, so the ratio falls under the limit; a clock
# pin gets one more diode instead, which moves no clock arrival. The decap
# fill leaves for the round, so that legalisation finds room next to the pin,
# and comes back ahead of the router. Every other cell is locked while the
# new ones are legalised: in the first try of this stage legalisation moved
# their neighbours, 98 nets were routed again, and seven new pins broke the
# rule. The cells are made by hand, because insert_buffer stops with EST-0104
# once cells have been removed. Up to three rounds, since a net routed again
# can break the rule at another of its pins.
set guard_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set late_guards 0
set late_diodes 0
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/5_3_antennas_$round.rpt]} {incr round} {
    remove_decap_fill
    set before [placement_snapshot]
    set new_cells {}
    global_route -start_incremental
    foreach entry [violating_pins $reports/5_3_antennas_$round.rpt] {
        lassign [antenna_pin $entry] net iterm
        set pin_name [lindex $entry 1]
        lassign [centre $iterm] x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        if {[$net getSigType] eq "CLOCK"} {
            set diode [odb::dbInst_create $block $diode_master eco_late_diode_[incr late_diodes]]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect $net
            lappend new_cells $diode
            puts "eco: round $round, a diode beside the clock pin $pin_name on [$net getName]"
        } else {
            set guard [odb::dbInst_create $block $guard_master eco_late_guard_[incr late_guards]]
            set guard_net [odb::dbNet_create $block eco_late_guard_net_$late_guards]
            $iterm disconnect
            $iterm connect $guard_net
            [$guard findITerm A] connect $net
            [$guard findITerm X] connect $guard_net
            $guard setLocation $x $y
            $guard setPlacementStatus PLACED
            lappend new_cells $guard
            puts "eco: round $round, a buf_16 in front of $pin_name on [$net getName]"
        }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    puts "eco: round $round, [clear_moved_wires $before] nets to route again"
    global_connect
    global_route -end_incremental
    insert_decap_fill 2
    detailed_route -output_drc $reports/5_3_drc_$round.rpt -droute_end_iter 20 -verbose 1
}
puts "eco: $late_guards buf_16 guards and $late_diodes clock-pin diodes after the diode rounds"
if {[check_antennas -report_file $reports/5_3_antennas.rpt]} {
    puts "eco: [llength [violating_pins $reports/5_3_antennas.rpt]] pins still break an antenna rule"
}
check_single_drivers
save_stage 5_3_antenna

# Extracted, for the log. The database is saved first: a detailed route after
# an extraction in one session stopped on routed wires (eco_extract.tcl).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $::env(TOP_BUILD)/5_3_antenna_max.spef
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
write_spef $::env(TOP_BUILD)/5_3_antenna_min.spef
read_parasitics $::env(TOP_BUILD)/5_3_antenna_max.spef $::env(TOP_BUILD)/5_3_antenna_min.spef
report_slack "after the antenna rounds"
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_electrical.rpt
