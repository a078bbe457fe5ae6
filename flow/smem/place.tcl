# Placement of the top level smem

source $::env(TOP_ROOT)/flow/smem/setup.tcl

read_db $::env(TOP_BUILD)/2_floorplan.odb
read_constraints
set_estimate_rc

set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Global placement
# Not timing-driven: in the first runs, with placement regions, the placer's
# own repair buffers joined no region and landed up to 1.5 mm from their nets
# (setup WNS -18 ns at ss against +4.7 ns without). Those runs also showed
# that a density of 0.5 packed the crossbar into half of its region, and that
# the routability mode inflated cells by 51% and left them piled on each
# other. At 0.3 without regions, the logic fills the south half of the column
# at 20 to 40% in 50 um bins and the global route ends without overflow
# (run r09).
global_placement -density 0.3

# Spare cells
# A group within 200 um of every site takes about 45 groups. Two kinds
# alternate: gates with a scan flop, and the cells of the routed ECO (a delay
# cell for hold, clkbuf_8 for a slow clock leaf, a diode) with buf_8. No
# group comes within 15 um of a controller's side, where its pin buffers
# stand. A group with no register within 200 um (in the channels between the
# controllers) takes the second kind: with spare flops out there the tree
# builder spread the clk tree over the die's width, and a trial placement
# missed setup by 0.17 ns at ss on the scheduler.
source $::env(TOP_ROOT)/flow/common/spares.tcl
place_spare_groups {{inv_2 inv_2 nand2_2 nor2_2 a21oi_2 buf_4 sdfrtp_4}
    {inv_2 nand2_2 nor2_2 mux2_2 buf_8 dlygate4sd1_1 clkbuf_8 diode_2}} 200 {15 0} 18 200

# Scan chains
source $::env(TOP_ROOT)/flow/smem/scan_stitch.tcl

# Port buffers and electrical repair
# Repair reads placement parasitics: without them it fell back on wire load
# models, found 7 slew violations, and left 11,770 pins over the limit.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# Controller pin buffers
# Every controller input ends on a 0.126 um2 gate (a delay cell of its hold
# repair), so a met3 run of more than about 230 um into it breaks the antenna
# ratio even with a diode, and one diode is all that the repair adds. In
# run r09, 74 of 99 antenna nets ended so. A buf_8 beside each input takes
# the pin, and the long run ends on its 0.74 um2 gate, which allows about
# 1,200 um. The controller's outputs drove up to 1.3 mm of wire from the
# north pair to the logic in the south half at 2.4 to 2.6 ns of slew, which
# repair left alone, so each output gets a buf_8 beside its pin too. The
# buffers are not marked dont_touch, since repair then stops on every net
# that ends on them (RSZ-3006), and global_connect skips them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set pin_buffers 0
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne "smem_bank"} continue
    set box [$bank getBBox]
    foreach iterm [$bank getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [string match *__conb_* [[[$driver getInst] getMaster] getName]]} continue
        } elseif {[llength [$net getITerms]] < 2 && ![llength [$net getBTerms]]} {
            continue
        }

        set name [$bank getName]_pin_[incr pin_buffers]
        set buffer [odb::dbInst_create $block $pin_buffer_master $name]
        set pin_net [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        if {[$iterm isInputSignal]} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $pin_net
        } else {
            [$buffer findITerm A] connect $pin_net
            [$buffer findITerm X] connect $net
        }
        $iterm connect $pin_net

        set pin_box [$iterm getBBox]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$pin_buffer_master getHeight] / 2}]
        if {[$pin_box xMax] - [$box xMin] > [$box xMax] - [$pin_box xMin]} {
            set x [expr {[$box xMax] + round(2 * $dbu)}]
        } else {
            set x [expr {[$box xMin] - round(2 * $dbu) - [$pin_buffer_master getWidth]}]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}
puts "controller pins: $pin_buffers buffers"
global_connect
estimate_parasitics -placement
# Nets longer than 1 mm get repeaters, so that the broadcast nets to the
# four controllers (test bus, lane data) don't run over a millimetre on one
# driver.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 1000

# Legal placement
save_stage 3_1_global
detailed_placement

# Setup repair
# The scheduler's issue logic is about 25 gates deep and misses the slow
# corner by some 9 ns at the sizes that synthesis gives.
estimate_parasitics -placement
report_slack "before setup repair"
repair_timing -setup -setup_margin 0.3 -max_passes 20
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VPWR
check_power_grid -net VGND

# Reports
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area
report_slack "placement"
report_checks -path_delay max -group_path_count 5 -format end > $reports/3_place_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_cell_usage

save_stage 3_place
write_def $::env(TOP_BUILD)/3_place.def
