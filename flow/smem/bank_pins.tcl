# Cells and wires on each signal pin of a routed block, for its LEF's antenna values
#
# Writes, for flow/smem/bank_lef.py:
#   TOP_BANK_PINS   one line per cell pin that shares a net with a block pin:
#                   port, port direction, cell master, cell pin;
#   TOP_BANK_WIRES  for each block pin, the lowest layer of its pin shapes
#                   (port, "pin", layer, 0), and the net's metal inside the
#                   block, one line per layer: the summed perimeter of the
#                   wire, via and pin shapes on a routing layer in um
#                   (port, "perimeter", layer, um), and the summed area of
#                   the cuts on a cut layer (port, "cut", layer, um2).
# Overlapping shapes count once each, so the figures lean high.

read_db $::env(TOP_BANK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(TOP_BANK_PINS) w]
set wires [open $::env(TOP_BANK_WIRES) w]

# Adds a box's perimeter (routing layer) or area (cut layer) to ::amount
proc add_box {layer x0 y0 x1 y1} {
    set name [$layer getName]
    if {![info exists ::amount($name)]} { set ::amount($name) 0.0 }
    set dx [expr {double($x1 - $x0) / $::dbu}]
    set dy [expr {double($y1 - $y0) / $::dbu}]
    if {[$layer getType] eq "ROUTING"} {
        set ::amount($name) [expr {$::amount($name) + 2.0 * ($dx + $dy)}]
    } elseif {[$layer getType] eq "CUT"} {
        set ::amount($name) [expr {$::amount($name) + $dx * $dy}]
    } else {
        error "shape on layer $name of type [$layer getType]"
    }
}

# Adds the shapes of a routed wire to ::amount
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
proc add_wire {wire} {
    $::paths begin $wire
    while {[$::paths getNextPath $::path]} {
        while {[$::paths getNextShape $::path_shape]} {
            set shape [$::path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    add_box [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
                }
            } else {
                add_box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
}

# A placed database has no signal wires: then only the pin shapes count.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    puts "bank_pins: [$block getName] is not routed; the wire table holds the pin shapes only"
}

set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "pin [$bterm getName] has no net"
    }
    incr ports
    set cells 0
    foreach iterm [$net getITerms] {
        puts $out [join [list [$bterm getName] [$bterm getIoType] \
            [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]] "\t"]
        incr cells
    }
    if {!$cells} {
        error "pin [$bterm getName] reaches no cell"
    }

    array unset ::amount
    set pin_level 0
    set pin_layer ""
    foreach other [$net getBTerms] {
        foreach bpin [$other getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                add_box $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                if {$other eq $bterm && ($pin_layer eq "" || [$layer getRoutingLevel] < $pin_level)} {
                    set pin_level [$layer getRoutingLevel]
                    set pin_layer [$layer getName]
                }
            }
        }
    }
    if {$pin_layer eq ""} {
        error "pin [$bterm getName] has no shape"
    }
    if {[$net getSWires] ne ""} {
        error "net [$net getName] of pin [$bterm getName] has special wiring"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {$routed} {
            error "net [$net getName] of pin [$bterm getName] is not routed"
        }
    } else {
        add_wire $wire
    }

    puts $wires [join [list [$bterm getName] pin $pin_layer 0] "\t"]
    foreach name [lsort [array names ::amount]] {
        set kind [expr {[[[ord::get_db_tech] findLayer $name] getType] eq "CUT" ? "cut" : "perimeter"}]
        puts $wires [join [list [$bterm getName] $kind $name [format %.4f $::amount($name)]] "\t"]
    }
}
close $out
close $wires
puts "bank_pins: $ports signal pins written to $::env(TOP_BANK_PINS) and $::env(TOP_BANK_WIRES)"
