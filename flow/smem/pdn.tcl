# Power grid of the top level smem

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Supply straps of a controller
# Returns {net bottom top} for each horizontal met5 pin shape of the instance,
# in die coordinates, from its master's pins and its orientation.
proc bank_straps {inst} {
    set box [$inst getBBox]
    set height [[$inst getMaster] getHeight]
    set flipped [expr {[$inst getOrient] in {MX R180}}]
    set straps {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [[$iterm getNet] getName]
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "met5"} continue
                if {$flipped} {
                    set bottom [expr {[$box yMin] + $height - [$shape yMax]}]
                    set top [expr {[$box yMin] + $height - [$shape yMin]}]
                } else {
                    set bottom [expr {[$box yMin] + [$shape yMin]}]
                    set top [expr {[$box yMin] + [$shape yMax]}]
                }
                lappend straps [list $net $bottom $top]
            }
        }
    }
    return [lsort -integer -index 1 [lsort -unique $straps]]
}

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57

# Column straps on met5
# Each strap of the west controller of a row is laid again across the column at
# the same height and width (the east controller is its mirror image, so its
# straps line up). pdngen keeps only one strap of each VPWR and VGND pair that
# the controller sets 1.66 or 1.8 um apart, so about half of them continue. The
# pitch is required but has no effect on a single strap.
set core_y0 [[$block getCoreArea] yMin]
foreach name {u_bank0 u_bank2} {
    foreach strap [bank_straps [$block findInst $name]] {
        lassign $strap net bottom top
        add_pdn_stripe -grid core -layer met5 -nets $net -number_of_straps 1 \
            -width [dbu_um [expr {$top - $bottom}]] -offset [dbu_um [expr {($bottom + $top) / 2 - $core_y0}]] -pitch 100
    }
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}
pdngen

# Bridges to the controllers
# pdngen stops each column strap 3.2 um short of the controller's edge, so we
# extend it on the same special wire until it meets the controller's own strap.
set met5 [$tech findLayer met5]
set column_x0 [[[$block findInst u_bank0] getBBox] xMax]
set column_x1 [[[$block findInst u_bank1] getBBox] xMin]
set bridges 0
foreach name {VPWR VGND} {
    set spans {}
    foreach row {u_bank0 u_bank2} {
        foreach strap [bank_straps [$block findInst $row]] {
            lassign $strap net bottom top
            if {$net eq $name} { dict set spans "$bottom $top" 1 }
        }
    }
    foreach swire [[$block findNet $name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $met5} continue
            if {![dict exists $spans "[$shape yMin] [$shape yMax]"]} continue
            if {[$shape xMin] > $column_x0} {
                odb::dbSBox_create $swire $met5 $column_x0 [$shape yMin] [$shape xMin] [$shape yMax] STRIPE
                incr bridges
            }
            if {[$shape xMax] < $column_x1} {
                odb::dbSBox_create $swire $met5 [$shape xMax] [$shape yMin] $column_x1 [$shape yMax] STRIPE
                incr bridges
            }
        }
    }
}
puts "met5 bridges to the controllers: $bridges"

# Second straps of each pair
# The straps that pdngen dropped are laid here across the whole column, with a
# via at every met4 strap of their net, so every controller strap is fed from
# the column. The vias are pdngen's own, matched by size.
set met4 [$tech findLayer met4]
set added 0
set added_vias 0
foreach name {VPWR VGND} {
    set swire [lindex [[$block findNet $name] getSWires] 0]
    set laid {}
    set columns {}
    set vias {}
    foreach shape [$swire getWires] {
        if {[$shape isVia]} {
            set via [$shape getBlockVia]
            if {$via ne "NULL" && [$via getTopLayer] eq $met5} {
                dict set vias [expr {[$shape yMax] - [$shape yMin]}] $via
            }
            continue
        }
        if {[$shape getTechLayer] eq $met5 && [$shape xMax] > $column_x0 && [$shape xMin] < $column_x1} {
            dict set laid "[$shape yMin] [$shape yMax]" 1
        }
        if {[$shape getTechLayer] eq $met4 && [$shape xMin] >= $column_x0 && [$shape xMax] <= $column_x1} {
            lappend columns [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [$shape yMin] [$shape yMax]]
        }
    }
    foreach row {u_bank0 u_bank2} {
        foreach strap [bank_straps [$block findInst $row]] {
            lassign $strap net bottom top
            if {$net ne $name || [dict exists $laid "$bottom $top"]} continue
            odb::dbSBox_create $swire $met5 $column_x0 $bottom $column_x1 $top STRIPE
            dict set laid "$bottom $top" 1
            incr added
            set height [expr {$top - $bottom}]
            set via [expr {[dict exists $vias $height] ? [dict get $vias $height] : [dict get $vias [um 1.6]]}]
            foreach column $columns {
                lassign $column x column_bottom column_top
                if {$column_bottom <= $bottom && $column_top >= $top} {
                    odb::dbSBox_create $swire $via $x [expr {($bottom + $top) / 2}] STRIPE
                    incr added_vias
                }
            }
        }
    }
}
puts "met5 column straps added: $added, with $added_vias vias to met4"
check_power_grid -net VPWR
check_power_grid -net VGND
