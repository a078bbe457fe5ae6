# Placement of the top level smem

source $::env(TOP_ROOT)/flow/smem/setup.tcl

read_db $::env(TOP_BUILD)/2_floorplan.odb
read_sdc $::env(TOP_ROOT)/constraints/smem.sdc
# The flow leaves the test pins free, so that repair buffers their nets and the
# paths of every mode are timed at once. Sign-off holds them per mode.
unset_case_analysis [get_ports {scan_en test_mode}]
source $::env(PLATFORM_DIR)/setRC.tcl
# Top-level nets are long and run on met3 to met5, so met1 overstates them.
set_wire_rc -signal -layer met3
set_wire_rc -clock -layer met4

set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Global placement
global_placement -timing_driven -density 0.75

# Port buffers and electrical repair
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -slew_margin 20 -cap_margin 20

# Legal placement
# Port and repair buffers join no region, and the legaliser would push those
# that lie in an exclusive region out of it, or fail on them. Each joins the
# region that it lies in or within 40 um of (port buffers sit at the die edge).
set reach [expr {40 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
foreach region [[ord::get_db_block] getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    set adopted 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] - $reach && $x < [$box xMax] + $reach
                && $y >= [$box yMin] - $reach && $y < [$box yMax] + $reach} {
            $group addInst $inst
            incr adopted
        }
    }
    puts "region [$region getName]: $adopted new cells"
}
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VPWR
check_power_grid -net VGND

# Reports
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end > $reports/3_place_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_cell_usage

save_stage 3_place
write_def $::env(TOP_BUILD)/3_place.def
