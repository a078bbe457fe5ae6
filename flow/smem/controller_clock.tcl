# Controller clock against the top registers on the global route of the top level smem

source $::env(TOP_ROOT)/flow/smem/setup.tcl

read_db $::env(TOP_BUILD)/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_estimate_rc
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# Layers as in global_route.tcl
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0.05

# Global route
global_route -congestion_iterations 30 \
    -congestion_report_file $reports/5_congestion_clock.rpt
estimate_parasitics -global_routing
report_slack "global route"

# Controller clock on the routed estimate
# The tree's balance (cts.tcl) rests on placement estimates of the clock
# wires. Routed, the top's registers came out 1.1 ns later than estimated and
# the controllers' pins 0.3 ns later, which left the controllers' flops
# 0.6 ns (ss) ahead of the top's (run r11). The offset is measured again on
# the global route here, and delay cells go in front of the controllers'
# clock buffers while the controllers run early. This runs in a session of
# its own, because timing repair after a second global route in one session
# stops with EST-0104.
set bank_mean [dict create]
set source [open $::env(TOP_BANK_CLOCK)]
foreach line [split [string trim [read $source]] "\n"] {
    lassign $line corner delay
    dict set bank_mean $corner $delay
}
close $source
set crossing_pins {}
set source [open $::env(TOP_BUILD)/crossing_registers.txt]
foreach line [split [string trim [read $source]] "\n"] {
    lappend crossing_pins [get_pins [lindex $line 0]/CLK]
}
close $source
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

proc bank_offset {} {
    set sum 0.0
    foreach pin $::crossing_pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set crossing [expr {$sum / [llength $::crossing_pins]}]
    set sum 0.0
    foreach bank $::banks {
        set sum [expr {$sum + [get_property [get_pins $bank/clk] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $::banks] + [dict get $::bank_mean ss_100C_1v60] - $crossing}]
}

set block [ord::get_db_block]
set delay_cells [dict create \
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.85 \
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.60 \
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.45 \
    sky130_fd_sc_hd__clkbuf_2 0.25]
for {set round 1} {$round <= 4} {incr round} {
    set offset [bank_offset]
    puts [format "controller clock: round %d, controllers %+.3f ns against the crossing registers at ss" \
        $round $offset]
    if {$offset >= -0.15} break
    set cell ""
    dict for {master delay} $delay_cells {
        if {$delay <= abs($offset) + 0.15} {
            set cell $master
            break
        }
    }
    if {$cell eq ""} break

    foreach bank $banks {
        set buffer [$block findInst ${bank}_clock]
        set input [$buffer findITerm A]
        set net [$input getNet]
        set delay_cell [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${bank}_clock_delay_$round]
        set output [odb::dbNet_create $block ${bank}_clock_delay_${round}_clk]
        $output setSigType CLOCK
        $input disconnect
        [$delay_cell findITerm A] connect $net
        [$delay_cell findITerm X] connect $output
        $input connect $output
        lassign [$buffer getLocation] x y
        $delay_cell setLocation $x $y
        $delay_cell setPlacementStatus PLACED
    }
    detailed_placement
    global_connect

    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
    dict set delay_cells $cell [expr {abs([bank_offset] - $offset)}]
}
report_slack "controller clock"

check_placement -verbose
save_stage 5_1_clock
