# Clock trees of the top level smem

source $::env(TOP_ROOT)/flow/smem/setup.tcl

read_db $::env(TOP_BUILD)/3_place.odb
file delete -force $::env(TOP_BUILD)/crossing_registers.txt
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

# Far sinks
# The tree builder splits a small tree's sinks among its leaf buffers by count,
# not by place: in r13 and r15 it gave one register of the BIST engine's test
# bus a leaf 363 um away, whose wire then took the leaf's clock slew to 165 ps
# at tt. A register that lies more than 150 um from its leaf buffer, and under
# half that from a sibling leaf buffer (same parent net, so the same level and
# buffer of the tree), moves to the sibling.
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc rehome_far_sinks {limit_um} {
    set limit [expr {$limit_um * $::dbu}]
    set siblings [dict create]
    foreach net [$::block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {![string match *__clkbuf_* [[$buffer getMaster] getName]]} continue
        set input [[$buffer findITerm A] getNet]
        if {$input eq "NULL"} continue
        dict lappend siblings [$input getName] [list $net [inst_center $buffer]]
    }
    set moved 0
    dict for {parent leaves} $siblings {
        if {[llength $leaves] < 2} continue
        foreach leaf $leaves {
            lassign $leaf net own
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
                set inst [$iterm getInst]
                if {![regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} continue
                set at [inst_center $inst]
                set distance [manhattan $at $own]
                if {$distance <= $limit} continue
                set best ""
                set best_distance [expr {$distance / 2}]
                foreach other $leaves {
                    lassign $other other_net other_center
                    if {$other_net eq $net} continue
                    set d [manhattan $at $other_center]
                    if {$d < $best_distance} {
                        set best $other_net
                        set best_distance $d
                    }
                }
                if {$best eq ""} continue
                puts [format "trees: %s moves from %s (%.0f um) to %s (%.0f um)" [$inst getName] \
                    [$net getName] [expr {$distance / double($::dbu)}] [$best getName] \
                    [expr {$best_distance / double($::dbu)}]]
                $iterm disconnect
                $iterm connect $best
                incr moved
            }
        }
    }
    puts "trees: $moved far registers moved to a nearer sibling leaf"
}
rehome_far_sinks 150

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

# Arrival of each tree net's driver, and the places of its pins
proc survey {clock} {
    set survey {}
    foreach net [tree_nets $clock] {
        set driver [$net getFirstOutput]
        set points {}
        foreach iterm [$net getITerms] {
            lappend points [[$iterm getInst] getLocation]
        }
        if {$driver eq "NULL"} {
            set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
            lappend points [list [$box xMin] [$box yMin]]
            lappend survey [list $net 0.0 $points]
        } else {
            lappend survey [list $net [arrival [sta_pin $driver]] $points]
        }
    }
    return $survey
}

# Tree net whose arrival comes nearest the target, among the nets with a pin
# near the gate. Hung on nets up to 5 mm away, the gates put 1,066 fF on the
# register tree's first buffer and saw 1.7 ns of slew at ss, so the search
# ends at 300 um, where a stub of wire stays below 60 fF.
proc best_net {survey pin target {radii {100 200 300}} {tolerance 0.1}} {
    lassign [[$pin getInst] getLocation] x y
    set best ""
    set best_error 1e9
    set nearest ""
    set nearest_distance 1e12
    foreach radius $radii {
        foreach entry $survey {
            lassign $entry net net_arrival points
            set distance 1e12
            foreach point $points {
                lassign $point px py
                set distance [expr {min($distance, abs($px - $x) + abs($py - $y))}]
            }
            if {$distance < $nearest_distance} {
                set nearest $net
                set nearest_distance $distance
            }
            if {$distance > $radius * $::dbu} continue
            set error [expr {abs($net_arrival - $target)}]
            if {$error < $best_error} {
                set best $net
                set best_error $error
            }
        }
        if {$best ne "" && $best_error <= $tolerance} { return $best }
    }
    return [expr {$best ne "" ? $best : $nearest}]
}

proc survey_arrival {survey net} {
    foreach entry $survey {
        if {[lindex $entry 0] eq $net} { return [lindex $entry 1] }
    }
    return 1e9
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
# A controller's flops see its clock pin's arrival plus the mean arrival
# inside it (flow/smem/bank_clock.tcl), from which its budgets count. They
# are held level with the top registers that launch into the controllers or
# capture from them. Up to run r09 the latest arrival of the timing view
# (max_clock_tree_path) stood in for the mean, 1.26 ns too late at ss, so
# the controllers' flops ran about 1.9 ns ahead of the top's.
set bank_insertion [dict create]
set source [open $::env(TOP_BANK_CLOCK)]
foreach line [split [string trim [read $source]] "\n"] {
    lassign $line corner delay
    dict set bank_insertion $corner $delay
}
close $source
foreach corner $corners {
    if {![dict exists $bank_insertion $corner]} {
        error "no controller clock arrival at $corner in $::env(TOP_BANK_CLOCK)"
    }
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
                    dict set ::capture_names [$inst getName] 1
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

set capture_names [dict create]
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

# Root buffer
# Where the tree builder drives its first level from the port net itself, a
# root buffer at the die center takes the port net's loads, so that the
# controllers hang near their pin groups and not on the wire from the pin.
if {[llength [$root getBTerms]]} {
    set root_loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set root_buffer [insert_cell $root_loads sky130_fd_sc_hd__clkbuf_16 clk_root]
    set die [$block getDieArea]
    $root_buffer setLocation [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]
    set root [[$root_buffer findITerm X] getNet]
    puts "trees: root buffer clk_root at the die center"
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
# A controller whose flops run early gets delay cells in front of its clock
# pin. When the controllers run late, the top's registers get them on every
# root branch that leads to no controller. Each round takes the largest cell
# that fits the offset, so the offset shrinks without changing sign by more
# than the tolerance. With one cell size (0.85 ns at ss) against a 0.15 ns
# tolerance, the sides took turns for twelve rounds, and both ends of the tree
# grew by about 5 ns (run r09).
set tolerance 0.15
set delay_cells [dict create \
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.85 \
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.60 \
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.45 \
    sky130_fd_sc_hd__clkbuf_2 0.25]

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

proc bank_offset {} {
    set crossing [mean_arrival $::crossing_pins ss_100C_1v60]
    set sum 0.0
    foreach entry $::banks {
        set pin [sta_pin [lindex $entry 0]]
        set sum [expr {$sum + [arrival $pin] + [dict get $::bank_insertion ss_100C_1v60] - $crossing}]
    }
    return [expr {$sum / [llength $::banks]}]
}

for {set round 1} {$round <= 16} {incr round} {
    set offset [bank_offset]
    if {abs($offset) <= $tolerance} break
    set cell ""
    dict for {master delay} $delay_cells {
        if {$delay <= abs($offset) + $tolerance} {
            set cell $master
            break
        }
    }
    if {$cell eq ""} break

    set index 0
    if {$offset > 0} {
        set loads [lmap iterm [$root getITerms] {
            expr {[$iterm isInputSignal] && ![reaches_bank $iterm] ? $iterm : [continue]}
        }]
        puts [format "balance: round %d, controllers %+.3f ns, %s on %d register branches of %s" \
            $round $offset $cell [llength $loads] [$root getName]]
        foreach load $loads {
            insert_cell [list $load] $cell balance_${round}_[incr index]
        }
    } else {
        puts [format "balance: round %d, controllers %+.3f ns, %s in front of each controller" \
            $round $offset $cell]
        foreach entry $banks {
            set pin [lindex $entry 0]
            insert_cell [list [dict get $bank_buffers $pin]] $cell balance_${round}_[incr index]
        }
    }
    estimate_parasitics -placement

    # Measured step replaces the estimate
    dict set delay_cells $cell [expr {abs($offset - [bank_offset])}]
    report_balance "balance round $round"
}

# Port registers
# Sign-off wants each register on a port path within 0.5 ns of the mean clock
# arrival of the clk registers (clock gates left out). That takes in the scan
# chains' first and last registers, through their scan pins: in run r12 the
# head of a chain in the scheduler's order queue stood 0.76 ns late. In the first
# routed top, 331 of 932 port registers missed it, the earliest 0.70 ns
# before the mean. Round by round, a clock gate with port registers more than
# 0.4 ns off the mean moves to the tree net that brings their mean nearest to
# it, and keeps the move only if fewer of them lie outside (or as many, nearer
# the mean). A gate tries no net twice. Gates that took turns between two
# nets left 240 port registers late in run r09. A leaf net whose port
# registers all arrive more than 0.25 ns before the mean then gets a clock
# buffer in front of its loads, a clkbuf_16 as strong as the tree's own leaf
# buffers: a clkbuf_8 at the middle of a leaf whose seven port registers
# spread over 720 um gave them 270 ps of slew at tt (limit 150 ps) in the
# 640 um top (run r20).
proc port_registers {{ports {^(cpu0|cpu1|dma|net)_|^scan_(in|out)}}} {
    set found [dict create]
    set pending {}
    foreach bterm [$::block getBTerms] {
        if {![regexp $ports [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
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
                dict set found [$inst getName] $inst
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
set clk_register_pins {}
set clk_register_names [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {![string match *clkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend clk_register_pins $pin
        dict set clk_register_names [get_full_name $pin] 1
    }
}
# Only registers clocked by clk are balanced against the clk registers' mean.
# The scan chains also end on clk_reg registers of the register port, which
# the search above finds through scan_in and scan_out. Counted against clk's
# mean, those stood 4 ns early in every round, and their two leaf nets took a
# clkbuf_8 in each of the eight rounds: the chain put them 1.7 ns behind the
# other clk_reg port registers at ss, 1.26 ns over the shift mode's 1.2 ns
# port skew in the 640 um top (1.17 ns in r19) (run r20).
set port_insts [lmap inst $port_insts {
    expr {[dict exists $clk_register_names [get_full_name [get_pins [$inst getName]/CLK]]] ? $inst : [continue]}
}]
set port_pins [lmap inst $port_insts {get_pins [$inst getName]/CLK}]

# Registers that the shift mode adds
# With test_mode set, rst_n bypasses its synchroniser and reaches registers
# through their reset logic, so sign-off's shift mode counts them as port
# registers too (1,297 against 932 in the 640 um top), with 1.2 ns of port
# skew allowed. The four u_regs/bist_banks registers, behind the control
# gate, stood 1.29 ns before the mean there (run r20). These get a leaf delay
# once all of a leaf's registers lie more than 0.9 ns before the mean.
set shift_pins {}
foreach inst [port_registers {^rst_n$}] {
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {![llength $pin] || ![dict exists $clk_register_names [get_full_name $pin]]} continue
    if {[lsearch -exact $port_insts $inst] >= 0} continue
    lappend shift_pins $pin
}
set shift_window 0.9
puts "ports: [llength $port_pins] port registers, [llength $shift_pins] more in the shift mode, [llength $clk_register_pins] clk registers"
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
set tried_nets [dict create]

# Mean offset of a gate's port registers from the clk registers' mean, and
# how many of them lie more than 0.4 ns off it
proc branch_offsets {pins} {
    set mean [mean_arrival $::clk_register_pins ss_100C_1v60]
    set sum 0.0
    set outside 0
    foreach pin $pins {
        set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
        set sum [expr {$sum + $offset}]
        if {abs($offset) > 0.4} { incr outside }
    }
    return [list [expr {$sum / [llength $pins]}] $outside]
}
for {set round 1} {$round <= 8} {incr round} {
    set mean [mean_arrival $clk_register_pins ss_100C_1v60]
    set clk_survey [survey clk]
    set moved 0
    foreach entry $gates {
        lassign $entry pin clock
        if {$clock ne "clk"} continue
        set pins [branch_port_pins [[[$pin getInst] findITerm GCLK] getNet]]
        if {![llength $pins]} continue
        lassign [branch_offsets $pins] excess outside
        if {!$outside} continue

        set target [expr {[arrival [sta_pin $pin]] - $excess}]
        set gate_name [[$pin getInst] getName]
        set tried [expr {[dict exists $tried_nets $gate_name] ? [dict get $tried_nets $gate_name] : {}}]
        set candidates [lmap entry $clk_survey {
            expr {[lindex $entry 0] in $tried ? [continue] : $entry}
        }]
        if {![llength $candidates]} continue
        set net [best_net $candidates $pin $target]
        if {$net eq [$pin getNet]} continue

        set old_net [$pin getNet]
        dict lappend tried_nets $gate_name $old_net $net
        hang $pin $net
        estimate_parasitics -placement
        lassign [branch_offsets $pins] new_excess new_outside
        if {$new_outside < $outside || ($new_outside == $outside && abs($new_excess) < abs($excess))} {
            incr moved
        } else {
            hang $pin $old_net
            estimate_parasitics -placement
        }
    }
    # Each leaf keeps its latest register's arrival plus that register's
    # window, and is delayed when even that lies before the mean.
    set leaves [dict create]
    set early 0
    set late 0
    set shift_early 0
    foreach pin [concat $port_pins $shift_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set shift_only [expr {[lsearch -exact $shift_pins $pin] >= 0}]
        if {$shift_only} {
            if {$arrival < $mean - 1.2} { incr shift_early }
            set reach [expr {$arrival + $shift_window}]
        } else {
            if {$arrival < $mean - 0.5} { incr early }
            if {$arrival > $mean + 0.5} { incr late }
            set reach [expr {$arrival + $window}]
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        set name [$net getName]
        if {[dict exists $leaves $name]} {
            dict set leaves $name [expr {max([dict get $leaves $name], $reach)}]
        } else {
            dict set leaves $name $reach
        }
    }
    puts [format "ports: round %d, mean of clk registers %.3f ns, %d port registers over 0.5 ns early, %d late, %d of the shift mode's over 1.2 ns early" \
        $round $mean $early $late $shift_early]
    set delayed 0
    dict for {name latest} $leaves {
        if {$latest < $mean} {
            set net [$block findNet $name]
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            insert_cell $loads sky130_fd_sc_hd__clkbuf_16 port_delay_${round}_[incr delayed]
        }
    }
    if {!$delayed && !$moved} break
    puts "ports: round $round, $moved gates moved, $delayed leaf nets delayed"
    estimate_parasitics -placement
}

# Clock port buffer
# The clk port drove the root buffer 880 um away, 216.5 fF against the
# 198.7 fF limit of the buf_2 that the SDC puts on every input (run r09). A
# buffer beside the pin takes that wire. It goes in last, because the
# balancing above finds the root by walking single-load nets from the port.
set port [$block findBTerm clk]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_loads [lmap iterm [[$port getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set port_buffer [insert_cell $port_loads sky130_fd_sc_hd__clkbuf_16 clk_port]
set core [$block getCoreArea]
$port_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [$core yMin]
legalize

# Repair with the trees in place
# The port budgets count from the register nearest the mean clock arrival,
# chosen when the SDC is read. Read only before balancing, the budgets
# counted from a register picked on the unbalanced tree, and hold repair here
# put 1,361 buffers on 1,622 endpoints, four delay gates on some requester
# inputs (run r09).
set listing [open $::env(TOP_BUILD)/crossing_registers.txt w]
foreach inst $crossing_registers {
    puts $listing "[$inst getName] [expr {[dict exists $capture_names [$inst getName]] ? "capture" : "launch"}]"
}
close $listing
read_constraints
source $::env(TOP_ROOT)/flow/smem/capture_hold.tcl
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
