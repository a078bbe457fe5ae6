# ECO of the routed top level smem: the last slew and antenna misses

source $::env(TOP_ROOT)/flow/smem/setup.tcl
source $::env(TOP_ROOT)/flow/smem/eco_procs.tcl

read_db $::env(TOP_BUILD)/5_route.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal met1-met5 -clock met3-met5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(TOP_BUILD)/reports

# The decap fill leaves while cells go in, and comes back ahead of the router
source $::env(TOP_ROOT)/flow/common/decap.tcl
remove_decap_fill

# Parasitics from the kit's extraction rules (eco_extract.tcl). The
# constraints are sign-off's:
# the extra hold of the controllers' capture registers (capture_hold.tcl)
# served their repair at global route and is left out here.
read_parasitics $::env(TOP_BUILD)/5_2_eco_max.spef $::env(TOP_BUILD)/5_2_eco_min.spef
report_slack "routed"
report_check_types -max_slew -max_capacitance -violators > $reports/5_2_electrical_before.rpt

# Cells as routed
set before [placement_snapshot]
global_route -start_incremental

# Signal nets over the slew limit
# The global route's repair passed every net, and the extraction found one
# crossbar net at 1.581 ns against 1.502 ns (run r13). A net whose worst
# load is within 0.1 ns of its limit at ss gets a buf_8 beside its driver.
set buffered 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    }
    if {$worst < 1.4} continue
    lassign [centre $driver] x y
    puts [format "eco: %s at %.3f ns, a buf_8 beside its driver" [$net getName] $worst]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [$net getName] -location [list $x $y] \
        -buffer_name eco_drive -net_name eco_drive_net
    incr buffered
}

# Antennas that two diode rounds left
# A long met4 run into a register's 0.126 um2 D pin that already carries a
# diode stood 30% over its limit (run r13), and a second diode raises the
# limit by little. A buf_4 beside the pin takes the run on its 0.25 um2 gate.
set guarded 0
if {[check_antennas -report_file $reports/5_2_antennas_before.rpt]} {
    foreach entry [violating_pins $reports/5_2_antennas_before.rpt] {
        lassign $entry net_name pin_name
        lassign [antenna_pin $entry] net iterm
        # A clock pin is left to the antenna stage (eco_antenna.tcl), which
        # gives it a diode. A buf_4 in front of a clock gate's CLK on
        # clknet_1_1_0_clk left the timer of this session with no clock at the
        # registers behind it: every controller input then read as early, and
        # the budget step below stopped on a pin with no timed path.
        if {[$net getSigType] eq "CLOCK"} {
            puts "eco: $pin_name on the clock net $net_name is left to the antenna stage"
            continue
        }
        set has_diode 0
        foreach member [$net getITerms] {
            if {[string match *__diode_* [[[$member getInst] getMaster] getName]]} { set has_diode 1 }
        }
        if {!$has_diode} continue
        lassign [centre $iterm] x y
        puts "eco: a buf_4 in front of $pin_name on $net_name"
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [list [sta_pin $iterm]] \
            -location [list $x $y] -buffer_name eco_guard -net_name eco_guard_net
        incr guarded
    }
}
puts "eco: $buffered nets buffered at the driver, $guarded antenna pins buffered"

# Hold at ff
# Detailed routing moves a few hold slacks by some picoseconds: r16 routed
# one register path in the scheduler at -0.007 ns at ff (sign-off), where
# global route had left it positive. An endpoint under 0.03 ns of hold at ff
# gets a delay cell in front of its pin, provided that its setup slack at ss
# keeps 0.5 ns beyond the cell's delay there (a dlygate4sd1 takes about
# 0.55 ns at ss). Any other hold miss stops the stage.
set ff_corner [lindex $corners [lsearch -glob $corners ff_*]]
set ss_corner [lindex $corners [lsearch -glob $corners ss_*]]
set delayed 0
set hold_paths [find_timing_paths -path_delay min -corner $ff_corner -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max 0.03]
if {[llength $hold_paths] > 100} {
    error "eco: [llength $hold_paths] endpoints under 0.03 ns of hold at ff, too many for an ECO"
}
# The paths are read before any cell goes in, since an insertion frees them.
set hold_ends [lmap path $hold_paths {list [get_property $path endpoint] [get_property $path slack]}]
foreach end $hold_ends {
    lassign $end pin hold
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
        if {$hold < 0} { error [format "eco: hold %.3f ns at the port %s" $hold $name] }
        puts [format "eco: hold %.3f ns at ff at the port %s, left" $hold $name]
        continue
    }
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner $ss_corner] 0] slack]
    if {$setup < 1.05} {
        error [format "eco: hold %.3f ns at %s, but only %.3f ns of setup at ss for a delay cell" $hold $name $setup]
    }
    lassign [centre [sta::sta_to_db_pin $pin]] x y
    puts [format "eco: hold %.3f ns at ff, setup %.3f ns at ss: a dlygate4sd1 in front of %s" $hold $setup $name]
    insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -load_pins [list $pin] \
        -location [list $x $y] -buffer_name eco_hold -net_name eco_hold_net
    incr delayed
}
puts "eco: $delayed hold endpoints delayed"

# Controller input budgets
# A controller's budgets let an input change no earlier than its reference,
# the mean clock arrival of its registers (bank_clock.tcl). The first 1.1 top
# (r18) met every hold check, but flat timing found the test bus at
# u_bank0/tbus[28] 28 ps ahead of that reference at ff, with 27 pins ahead of
# it when counted at the controller's pin. An input that arrives less than
# 0.05 ns after the reference at ff there gets a dlygate4sd1 between its pin
# buffer and the pin, where setup at ss keeps 1.05 ns.
set source [open $::env(TOP_BANK_CLOCK)]
set inner [dict create]
foreach line [split [string trim [read $source]] "\n"] {
    lassign $line corner mean
    dict set inner $corner $mean
}
close $source
set budget_pins {}
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne "smem_bank"} continue
    set reference [expr {[get_property [get_pins [$bank getName]/clk] arrival_min_rise] + [dict get $inner $ff_corner]}]
    foreach iterm [$bank getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
        set pin [sta_pin $iterm]
        set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
        if {abs($early) > 1e6 || $early - $reference >= 0.05} continue
        lappend budget_pins [list $pin [expr {$early - $reference}]]
    }
}
set budgeted 0
foreach entry $budget_pins {
    lassign $entry pin usage
    set name [get_full_name $pin]
    set paths [find_timing_paths -to $pin -path_delay max -corner $ss_corner]
    if {![llength $paths]} {
        error [format "eco: %s changes %.3f ns after its controller's reference at ff, and the timer finds no path to it" $name $usage]
    }
    set setup [get_property [lindex $paths 0] slack]
    if {$setup < 1.05} {
        error [format "eco: %s changes %.3f ns after its controller's reference at ff, but has only %.3f ns of setup at ss" \
            $name $usage $setup]
    }
    lassign [centre [sta::sta_to_db_pin $pin]] x y
    puts [format "eco: %s changes %.3f ns after its controller's reference at ff: a dlygate4sd1 in front of it" $name $usage]
    insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -load_pins [list $pin] \
        -location [list $x $y] -buffer_name eco_budget -net_name eco_budget_net
    incr budgeted
}
puts "eco: $budgeted controller inputs delayed for their hold budget"

detailed_placement

puts "eco: [clear_moved_wires $before] nets to route again"
global_route -end_incremental -congestion_report_file $reports/5_2_congestion.rpt
global_connect

# Detailed route and antennas
insert_decap_fill 2
detailed_route -output_drc $reports/5_2_drc.rpt -droute_end_iter 20 -verbose 1
for {set round 1} {$round <= 2} {incr round} {
    if {[check_antennas -report_file $reports/5_2_antennas_$round.rpt] == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
    detailed_route -output_drc $reports/5_2_drc_$round.rpt -droute_end_iter 20 -verbose 1
}

check_antennas -report_file $reports/5_2_antennas.rpt
check_single_drivers
save_stage 5_2_eco
