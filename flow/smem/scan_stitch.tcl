# Top scan chains, stitched by location after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {20.0 * $dbu}]

# Clock domains
# Each scan flop is sorted to the clock port that reaches its CLK pin, through
# buffers, inverters and clock gates. The bank controllers carry their own chains.
proc clock_domain {port} {
    set flops {}
    set visited [dict create]
    set nets [list [[$::block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sky130_fd_sc_hd__s(e?)df} $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend flops $inst
                }
            } elseif {[[$inst getMaster] getType] eq "CORE"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $flops
}

set domains [dict create clk [clock_domain clk] clk_reg [clock_domain clk_reg]]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__s(e?)df} [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set sorted [expr {[llength [dict get $domains clk]] + [llength [dict get $domains clk_reg]]}]
if {$sorted != $scan_flops} {
    error "scan_stitch: $sorted of $scan_flops scan flops have a clock domain"
}

# Synchroniser pairs
# A first stage is always followed by its own second stage, so no chain ends on
# it and it feeds nothing but the next stage.
set second_stage [dict create]
foreach inst [$block getInsts] {
    if {![string match {*/meta$*} [$inst getName]]} continue
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D"} {
            dict set second_stage [$inst getName] [$load getInst]
        }
    }
}
set followers [lmap second [dict values $second_stage] {$second getName}]

# Chains of one domain
# The flops are split into horizontal slabs of equal count, one chain each,
# north to south. Within a slab the chain snakes through 20 um bands from north
# to south, so it ends near the scan pins on the south edge.
proc order_chains {flops chains} {
    set units {}
    foreach inst $flops {
        if {[$inst getName] in $::followers} continue
        lassign [$inst getLocation] x y
        lappend units [list $inst $x $y]
    }
    set units [lsort -integer -decreasing -index 2 $units]
    set total [llength $flops]
    set order {}
    set start 0
    set done 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set quota [expr {($total - $done) / ($chains - $chain)}]
        set slab {}
        set count 0
        while {$count < $quota && $start < [llength $units]} {
            set unit [lindex $units $start]
            lappend slab $unit
            incr count [expr {[dict exists $::second_stage [[lindex $unit 0] getName]] ? 2 : 1}]
            incr start
        }
        incr done $count

        set top [lindex $slab 0 2]
        set keyed {}
        foreach unit $slab {
            lassign $unit inst x y
            set row [expr {int(($top - $y) / $::band)}]
            set key [expr {$row % 2 ? $x : -$x}]
            lappend keyed [list $inst $row $key]
        }
        set chain_flops {}
        foreach unit [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
            set inst [lindex $unit 0]
            lappend chain_flops $inst
            if {[dict exists $::second_stage [$inst getName]]} {
                lappend chain_flops [dict get $::second_stage [$inst getName]]
            }
        }
        # A spare flop at the end of a chain would be a port register, whose
        # clock sign-off holds within 0.5 ns of the mean: the last plain flop
        # takes the end instead
        if {[string match spare_* [[lindex $chain_flops end] getName]]} {
            foreach inst [lreverse $chain_flops] {
                set name [$inst getName]
                if {![string match spare_* $name] && ![dict exists $::second_stage $name] && $name ni $::followers} {
                    set chain_flops [lsearch -all -inline -not -exact $chain_flops $inst]
                    lappend chain_flops $inst
                    break
                }
            }
        }
        # Nor does a chain start on a first stage, where scan_in would reach
        # it straight from the port: the first plain flop leads instead
        if {[dict exists $::second_stage [[lindex $chain_flops 0] getName]]} {
            foreach inst $chain_flops {
                if {![dict exists $::second_stage [$inst getName]] && [$inst getName] ni $::followers} {
                    set chain_flops [linsert [lsearch -all -inline -not -exact $chain_flops $inst] 0 $inst]
                    break
                }
            }
        }
        lappend order $chain_flops
    }
    return $order
}

set chains [concat [order_chains [dict get $domains clk] 3] [order_chains [dict get $domains clk_reg] 1]]

# Connections
# scan_out comes from a tie cell through a buffer in the netlist. The buffer is
# kept as the port's driver and its input moves to the last flop.
set scan_enable [[$block findBTerm scan_en] getNet]
set index 16
foreach chain_flops $chains {
    set port [$block findBTerm "scan_in\[$index\]"]
    set source [$port getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$index\]"]
        $port connect $source
    }
    foreach inst $chain_flops {
        [$inst findITerm SCD] connect $source
        [$inst findITerm SCE] connect $scan_enable
        set source [[$inst findITerm Q] getNet]
    }

    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [[$port_net getFirstOutput] getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
        error "scan_stitch: scan_out\[$index\] has no buffer"
    }
    set tie_net [$input getNet]
    $input disconnect
    $input connect $source
    if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }

    set last [lindex $chain_flops end]
    if {[$last getName] in [dict keys $second_stage]} {
        error "scan_stitch: chain $index ends on the synchroniser stage [$last getName]"
    }
    puts "scan_stitch: chain $index, [llength $chain_flops] flops, last [$last getName]"
    incr index
}
