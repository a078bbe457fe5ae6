# Clock trees of the top level smem

source $::env(TOP_ROOT)/flow/smem/setup.tcl

read_db $::env(TOP_BUILD)/3_place.odb
read_constraints
set_estimate_rc
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
report_slack "before the trees"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Held-back sinks
# The tree builder takes clock gates and controllers for macro sinks and joins
# up to four of them, millimetres apart, on one buffer (1.8 pF, 5 ns of skew).
# Their clock pins leave the nets while the trees are built, and are hung
# again below on the tree net whose arrival suits them.
set gates {}
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *__sdlclkp_* $master]} {
        set pin [$inst findITerm CLK]
        lappend gates [list $pin [[$pin getNet] getName]]
    } elseif {$master eq "smem_bank"} {
        set pin [$inst findITerm clk]
        lappend banks [list $pin [[$pin getNet] getName]]
    } else {
        continue
    }
    $pin disconnect
}
puts "trees: [llength $gates] gates and [llength $banks] controllers held back"

# Trees for the registers and below each gate
# The net names go as one plain string, since a Tcl list braces the escaped
# brackets and the tree builder then finds no such net.
set gated_nets [lmap entry $gates {[[[lindex $entry 0] getInst] findITerm GCLK] getNet}]
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -clk_nets [join [concat clk clk_reg [lmap net $gated_nets {$net getName}]]] \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none
legalize

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_slack "register trees"

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc is_register {inst} {
    return [regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]
}

# Nets of a register tree, from the clock port through clock buffers
proc tree_nets {clock} {
    set nets {}
    set pending [list [[$::block findBTerm $clock] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match *__clk* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

# Mean arrival at the register clock pins below a net, slow corner
proc branch_arrival {net} {
    set sum 0.0
    set count 0
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    set sum [expr {$sum + [arrival [sta_pin $iterm]]}]
                    incr count
                }
            } elseif {[[$inst getMaster] getName] ne "smem_bank"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# Arrival and place of each tree net's driver
proc survey {clock} {
    set survey {}
    foreach net [tree_nets $clock] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
            lappend survey [list $net 0.0 [$box xMin] [$box yMin]]
        } else {
            lassign [[$driver getInst] getLocation] x y
            lappend survey [list $net [arrival [sta_pin $driver]] $x $y]
        }
    }
    return $survey
}

# Tree net whose arrival comes nearest the target, searched near the pin first
proc best_net {survey pin target {radii {150 300 600 1200 5000}}} {
    lassign [[$pin getInst] getLocation] x y
    foreach radius $radii {
        set best ""
        set best_error 1e9
        foreach entry $survey {
            lassign $entry net net_arrival net_x net_y
            if {(abs($net_x - $x) + abs($net_y - $y)) > $radius * $::dbu} continue
            set error [expr {abs($net_arrival - $target)}]
            if {$error < $best_error} {
                set best $net
                set best_error $error
            }
        }
        if {$best ne ""} { return $best }
    }
    return [lindex $survey 0 0]
}

proc hang {pin net} {
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $net
}

# Gates
# Each gate first hangs on the nearest tree net, so that its own branch delay
# is measured with a real input slew, and then moves to the net whose arrival
# ends its branch level with the free flops.
set surveys [dict create]
set free_arrival [dict create]
foreach clock {clk clk_reg} {
    dict set surveys $clock [survey $clock]
    dict set free_arrival $clock [branch_arrival [[$block findBTerm $clock] getNet]]
    puts [format "trees: %s, %d nets, free flops at %.3f ns" $clock \
        [llength [dict get $surveys $clock]] [dict get $free_arrival $clock]]
}
foreach entry $gates {
    lassign $entry pin clock
    hang $pin [best_net [dict get $surveys $clock] $pin -1.0]
}
estimate_parasitics -placement
foreach entry $gates {
    lassign $entry pin clock
    set branch [expr {[branch_arrival [[[$pin getInst] findITerm GCLK] getNet]] - [arrival [sta_pin $pin]]}]
    hang $pin [best_net [dict get $surveys $clock] $pin [expr {[dict get $free_arrival $clock] - $branch}]]
}
estimate_parasitics -placement
report_slack "gates hung"

# Controllers
# A controller's flops see its clock pin's arrival plus the insertion delay
# inside it, which the bank Liberty gives as the clock pin's arcs. They are
# held level with the top registers that launch into the controllers or
# capture from them.
set bank_insertion [dict create]
foreach corner $corners {
    set source [open $::env(TOP_BANK_VIEWS)/smem_bank_$corner.lib]
    set text [read $source]
    close $source
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> delay]} {
        set delay 0.0
    }
    dict set bank_insertion $corner $delay
}
puts "trees: controller insertion delay $bank_insertion"

proc crossing_registers {banks} {
    set found [dict create]
    set pending {}
    foreach entry $banks {
        foreach iterm [[[lindex $entry 0] getInst] getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            lappend pending [list [$iterm getNet] [expr {[$iterm isInputSignal] ? "back" : "forward"}]]
        }
    }
    set seen [dict create]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net direction
        set pending [lrange $pending 1 end]
        if {[dict exists $seen "[$net getName] $direction"]} continue
        dict set seen "[$net getName] $direction" 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] ne "CORE"} continue
            if {$direction eq "back" && [$iterm isOutputSignal]} {
                if {[is_register $inst]} {
                    dict set found [$inst getName] $inst
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend pending [list [$input getNet] back]
                    }
                }
            } elseif {$direction eq "forward" && [$iterm isInputSignal]} {
                if {[is_register $inst]} {
                    dict set found [$inst getName] $inst
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] forward]
                    }
                }
            }
        }
    }
    return [dict values $found]
}

# Slow corner from the late arrivals, fast corner from the early ones
proc mean_arrival {pins corner} {
    set property [expr {$corner eq "ss_100C_1v60" ? "arrival_max_rise" : "arrival_min_rise"}]
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin $property]}]
    }
    return [expr {[llength $pins] ? $sum / [llength $pins] : 0.0}]
}

set crossing_registers [crossing_registers $banks]
set crossing_pins [lmap inst $crossing_registers {get_pins [$inst getName]/CLK}]
set register_pins [lmap inst [$block getInsts] {
    expr {[is_register $inst] ? [get_pins [$inst getName]/CLK] : [continue]}
}]
puts "trees: [llength $crossing_pins] crossing registers of [llength $register_pins]"

proc report_balance {label} {
    foreach corner $::corners {
        set crossing [mean_arrival $::crossing_pins $corner]
        set line [format "%s: %s crossing registers %.3f ns, all registers %.3f ns, controller flops against them:" \
            $label $corner $crossing [mean_arrival $::register_pins $corner]]
        foreach entry $::banks {
            set pin [sta_pin [lindex $entry 0]]
            set offset [expr {[mean_arrival [list $pin] $corner] + [dict get $::bank_insertion $corner] - $crossing}]
            append line [format " %s %+.3f" [[[lindex $entry 0] getInst] getName] $offset]
        }
        puts $line
    }
}

proc insert_cell {loads master name} {
    set net [[lindex $loads 0] getNet]
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $::block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    set x 0
    set y 0
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]

    # In front of a controller's pin the cell goes 10 um out into the column.
    set load [[lindex $loads 0] getInst]
    if {[[$load getMaster] getType] eq "BLOCK"} {
        set box [$load getBBox]
        set step [expr {10 * $::dbu}]
        if {$x - [$box xMin] < [$box xMax] - $x} {
            set x [expr {[$box xMin] - $step - [[$inst getMaster] getWidth]}]
        } else {
            set x [expr {[$box xMax] + $step}]
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# The controllers hang on the root buffer's net, which lies near their pin
# groups at the die center, so that either side can be delayed alone below.
set root [[$block findBTerm clk] getNet]
while {[llength [$root getITerms]] == 1} {
    set next "NULL"
    foreach iterm [[[lindex [$root getITerms] 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} { set next [$iterm getNet] }
    }
    if {$next eq "NULL"} break
    set root $next
}

# Each controller gets a clock buffer of its own beside its pin, since the
# view of the placed bank gave that pin 0.84 pF.
set bank_buffers [dict create]
foreach entry $banks {
    set pin [lindex $entry 0]
    hang $pin $root
    set buffer [insert_cell [list $pin] sky130_fd_sc_hd__clkbuf_16 [[$pin getInst] getName]_clock]
    dict set bank_buffers $pin [$buffer findITerm A]
}
estimate_parasitics -placement
report_slack "controllers hung"
report_balance "controllers hung"

# Delay for the early side
# A controller whose flops run early gets a delay cell in front of its clock
# pin. When the controllers run late, the top's registers get one on every
# root branch that leads to no controller.
proc reaches_bank {iterm} {
    set pending [list $iterm]
    while {[llength $pending]} {
        set iterm [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "smem_bank"} { return 1 }
        if {[is_register $inst]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal]} { lappend pending $load }
                }
            }
        }
    }
    return 0
}

set tolerance 0.15
for {set round 1} {$round <= 12} {incr round} {
    set crossing [mean_arrival $crossing_pins ss_100C_1v60]
    set late {}
    set early {}
    foreach entry $banks {
        set pin [lindex $entry 0]
        set offset [expr {[arrival [sta_pin $pin]] + [dict get $bank_insertion ss_100C_1v60] - $crossing}]
        if {$offset > $tolerance} { lappend late $pin }
        if {$offset < -$tolerance} { lappend early $pin }
    }
    if {[llength $late] >= [llength $banks] / 2} {
        set loads [lmap iterm [$root getITerms] {
            expr {[$iterm isInputSignal] && ![reaches_bank $iterm] ? $iterm : [continue]}
        }]
        puts "balance: round $round, delay on [llength $loads] register branches of [$root getName]"
        set index 0
        foreach load $loads {
            insert_cell [list $load] sky130_fd_sc_hd__clkdlybuf4s50_1 balance_${round}_[incr index]
        }
    } elseif {[llength $early]} {
        set index 0
        foreach pin $early {
            puts "balance: round $round, delay in front of [[$pin getInst] getName]/clk"
            insert_cell [list [dict get $bank_buffers $pin]] sky130_fd_sc_hd__clkdlybuf4s50_1 balance_${round}_[incr index]
        }
    } else {
        break
    }
    estimate_parasitics -placement
    report_balance "balance round $round"
}

# Port registers
# Sign-off wants each register on a requester port within 0.5 ns of the mean
# clock arrival of the clk registers (clock gates left out). In the first
# routed top, 331 of 932 port registers missed it, the earliest 0.70 ns
# before the mean. Round by round, a clock gate whose port registers arrive
# on average more than 0.25 ns after the mean moves to the tree net that is
# earlier by that much (after the first tree, 320 port registers behind the
# port units' gates stood 0.75 to 1.0 ns late), and a leaf net whose port
# registers all arrive more than 0.25 ns before the mean gets a clock buffer
# in front of its loads.
proc port_registers {} {
    set found [dict create]
    set pending {}
    foreach bterm [$::block getBTerms] {
        if {![regexp {^(cpu0|cpu1|dma|net)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        lappend pending [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]]
    }
    set seen [dict create]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net direction
        set pending [lrange $pending 1 end]
        if {[dict exists $seen "[$net getName] $direction"]} continue
        dict set seen "[$net getName] $direction" 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] ne "CORE"} continue
            set entering [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
            if {!$entering} continue
            if {[is_register $inst]} {
                if {[[$iterm getMTerm] getName] ni {SCD SCE}} {
                    dict set found [$inst getName] $inst
                }
                continue
            }
            foreach other [$inst getITerms] {
                set leaving [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
                if {$leaving && [$other getNet] ne "NULL"} {
                    lappend pending [list [$other getNet] $direction]
                }
            }
        }
    }
    return [dict values $found]
}

set port_insts [port_registers]
set port_pins [lmap inst $port_insts {get_pins [$inst getName]/CLK}]
set clk_register_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {![string match *clkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend clk_register_pins $pin
    }
}
puts "ports: [llength $port_pins] port registers, [llength $clk_register_pins] clk registers"
set port_names [dict create]
foreach inst $port_insts {
    dict set port_names [$inst getName] 1
}

# Port registers' clock pins below a net
proc branch_port_pins {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                if {[[$iterm getMTerm] getName] eq "CLK" && [dict exists $::port_names [$inst getName]]} {
                    lappend found [sta_pin $iterm]
                }
            } elseif {[[$inst getMaster] getName] ne "smem_bank"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set window 0.25
for {set round 1} {$round <= 6} {incr round} {
    set mean [mean_arrival $clk_register_pins ss_100C_1v60]
    set clk_survey [survey clk]
    set moved 0
    foreach entry $gates {
        lassign $entry pin clock
        if {$clock ne "clk"} continue
        set pins [branch_port_pins [[[$pin getInst] findITerm GCLK] getNet]]
        if {![llength $pins]} continue
        set excess [expr {[mean_arrival $pins ss_100C_1v60] - $mean}]
        if {$excess > $window} {
            set net [best_net $clk_survey $pin [expr {[arrival [sta_pin $pin]] - $excess}]]
            if {$net ne [$pin getNet]} {
                hang $pin $net
                incr moved
            }
        }
    }
    set leaves [dict create]
    set early 0
    set late 0
    foreach pin $port_pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival < $mean - 0.5} { incr early }
        if {$arrival > $mean + 0.5} { incr late }
        set net [[sta::sta_to_db_pin $pin] getNet]
        set name [$net getName]
        if {[dict exists $leaves $name]} {
            dict set leaves $name [expr {max([dict get $leaves $name], $arrival)}]
        } else {
            dict set leaves $name $arrival
        }
    }
    puts [format "ports: round %d, mean of clk registers %.3f ns, %d port registers over 0.5 ns early, %d late" \
        $round $mean $early $late]
    set delayed 0
    dict for {name latest} $leaves {
        if {$latest < $mean - $window} {
            set net [$block findNet $name]
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            insert_cell $loads sky130_fd_sc_hd__clkbuf_8 port_delay_${round}_[incr delayed]
        }
    }
    if {!$delayed && !$moved} break
    puts "ports: round $round, $moved gates moved earlier, $delayed leaf nets delayed"
    estimate_parasitics -placement
}
legalize

# Repair with the trees in place
estimate_parasitics -placement
report_slack "after balancing"
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -max_passes 10
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10
legalize
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_slack "after repair"
report_balance "after repair"
report_clock_skew
report_clock_latency -include_internal_latency
report_design_area
set reports $::env(TOP_BUILD)/reports
report_checks -path_delay max -group_path_count 5 -format end > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/4_cts_hold.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $reports/4_cts_hold.rpt

save_stage 4_cts
