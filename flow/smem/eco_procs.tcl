# Procedures shared by the top's ECO stages (eco.tcl, eco_antenna.tcl)

# Parasitics from the kit's extraction rules: maximum at ss, minimum at ff,
# as sign-off reads them
proc read_parasitics {max min} {
    foreach corner $::corners {
        read_spef -corner $corner [expr {[string match ff_* $corner] ? $min : $max}]
    }
}

# Cells as they stand, and the wires of every net whose pins were added,
# resized or moved since then
proc placement_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}
proc clear_moved_wires {before} {
    set touched [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    return [dict size $touched]
}

# A pin's centre in microns, and its timer pin
proc centre {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc sta_pin {iterm} {
    return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Every pin that check_antennas reports with a broken rule, as {net pin}.
# A net's section lists each pin with the ratios of every layer, and only
# some of its pins may break a rule.
proc violating_pins {path} {
    set found {}
    set net ""
    set pin ""
    set report [open $path]
    while {[gets $report line] >= 0} {
        set words [split [string trim $line]]
        if {[lindex $words 0] eq "Net:"} {
            set net [lindex $words end]
            set pin ""
        } elseif {[lindex $words 0] eq "Pin:"} {
            if {$net eq ""} { error "eco: $path names a pin outside a net: $line" }
            set pin [lindex $words end-1]
        } elseif {[string match "*(VIOLATED)*" $line]} {
            if {$pin eq ""} { error "eco: $path marks a rule broken outside a pin: $line" }
            if {[lsearch -exact $found [list $net $pin]] < 0} { lappend found [list $net $pin] }
        }
    }
    close $report
    return $found
}

# The net and the instance pin of a {net pin} entry
proc antenna_pin {entry} {
    lassign $entry net_name pin_name
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$net eq "NULL" || $inst eq "NULL"} {
        error "eco: antenna report names $net_name at $pin_name, which the database does not hold"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
        error "eco: antenna report names $net_name at $pin_name, which is not on that net"
    }
    return [list $net $iterm]
}

# Every signal net keeps one driver. A buf_4 guard once took the driver's
# own pin for its load (a loop variable had overwritten the pin), which left
# five nets with two drivers; the stage passed, and only sign-off's
# comparison with the RTL found it.
proc check_single_drivers {} {
    set bad {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set drivers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { incr drivers }
        }
        if {$drivers > 1} { lappend bad "[$net getName] ($drivers)" }
    }
    if {[llength $bad]} {
        error "eco: [llength $bad] nets with more than one driver: [join [lrange $bad 0 9] {, }]"
    }
    puts "eco: every signal net has at most one driver"
}
