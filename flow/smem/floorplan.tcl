# Floorplan of the top level smem

source $::env(TOP_ROOT)/flow/smem/setup.tcl

read_verilog $::env(TOP_NETLIST)
link_design smem
read_sdc $::env(TOP_ROOT)/constraints/smem.sdc

# Scan flops
# Every flop is swapped for its scan twin here. The chains are stitched by
# location after global placement.
source $::env(TOP_ROOT)/flow/smem_bank/scan_replace.tcl

# The scan enables stay open until the chains are stitched. With 3,100 loads on
# scan_en, the timing-driven placer spent over ten minutes reducing that net's
# parasitics without finishing a single repair pass.
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sky130_fd_sc_hd__s(e?)df} [[$inst getMaster] getName]]} {
        [$inst findITerm SCE] disconnect
    }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc dbu_um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
proc snap_up {value step} { return [expr {(($value + $step - 1) / $step) * $step}] }

# Controllers and their size
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "smem_bank"} {
        dict set banks [$inst getName] $inst
    }
}
if {[lsort [dict keys $banks]] ne {u_bank0 u_bank1 u_bank2 u_bank3}} {
    error "expected u_bank0 to u_bank3, found [dict keys $banks]"
}
set bank_master [[dict get $banks u_bank0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]

foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite unithd]] ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Die and core
# The column between the west and east controllers holds all of the top's logic
# and its south edge holds every port. It is rounded up to whole met4 tracks.
# At 400 um the first global route wanted 80% of the column's vertical tracks
# (met2 89%, 148,000 overflows). At 600 um, with the logic spread over its
# regions, it still overflowed by 50,800, between y = 1,000 and 1,700 um where
# the port buses meet the south controllers' pin groups, about 17% more
# vertical demand than the column held. At 760 um, with the vertical layers'
# tracks all given to the global router, 8,080 overflows were left there, and
# the column went to 1,000 um. Without regions (run r09) the routed top's
# worst horizontal cut across the column, at y = 1,550 um, crosses 1,283
# vertical wires (958 at most on met2, 384 on met4). At W um the global route
# offers W (0.7 / 0.46 + 0.9 / 0.92) = 2.5 W vertical tracks after the layer
# adjustments, and we keep that cut at two thirds of them, so W >= 770 um.
# The south margin is the pin zone, kept free of rows and power straps.
set column_width [snap_up [um 800.0] [um 0.92]]
set channel_target [expr {10 * $row_height}]
set margin_x [um 5.52]
set margin_north [expr {2 * $row_height}]
set pin_zone [expr {8 * $row_height}]

set core_width [snap_up [expr {2 * $bank_width + $column_width}] $site_width]
set core_height [snap_up [expr {2 * $bank_height + $channel_target}] $row_height]
set core_x0 $margin_x
set core_y0 $pin_zone
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_north}]

initialize_floorplan -site unithd \
    -die_area [list 0 0 [dbu_um $die_x1] [dbu_um $die_y1]] \
    -core_area [list [dbu_um $core_x0] [dbu_um $core_y0] [dbu_um $core_x1] [dbu_um $core_y1]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Controller placement
# Every controller is flush with a core corner and turned so that its pin edge
# faces the column and its pin group ends near the die center.
set placements [dict create \
    u_bank0 [list R0   $core_x0 $core_y0 west  south] \
    u_bank1 [list MY   [expr {$core_x1 - $bank_width}] $core_y0 east south] \
    u_bank2 [list MX   $core_x0 [expr {$core_y1 - $bank_height}] west north] \
    u_bank3 [list R180 [expr {$core_x1 - $bank_width}] [expr {$core_y1 - $bank_height}] east north]]

proc place_bank {inst orient x y} {
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]
}

# Offset of a signal pin's centre from the nearest routing track of its layer
proc pin_track_offset {iterm} {
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$::block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set tracks [$grid getGridY]
    } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set tracks [$grid getGridX]
    }
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set offset [expr {($centre - [lindex $tracks 0]) % $pitch}]
    return [list [$layer getDirection] $offset $pitch]
}

proc signal_iterms {inst} {
    return [lmap iterm [$inst getITerms] {
        expr {[[$iterm getMTerm] getSigType] eq "SIGNAL" ? $iterm : [continue]}
    }]
}

dict for {name place} $placements {
    lassign $place orient x y side row
    set inst [dict get $banks $name]
    place_bank $inst $orient $x $y
    # Move the pins onto their tracks, toward the channel between the rows
    lassign [pin_track_offset [lindex [signal_iterms $inst] 0]] direction offset pitch
    if {$offset != 0} {
        set shift [expr {$row eq "south" ? $pitch - $offset : -$offset}]
        if {$direction eq "HORIZONTAL"} {
            place_bank $inst $orient $x [expr {$y + $shift}]
        } else {
            place_bank $inst $orient [expr {$x + ($side eq "west" ? $shift : -$shift)}] $y
        }
    }
    $inst setPlacementStatus FIRM
    set off_track 0
    foreach iterm [signal_iterms $inst] {
        if {[lindex [pin_track_offset $iterm] 1] != 0} { incr off_track }
    }
    if {$off_track} {
        error "$name: $off_track pins off track"
    }
}

# Pin edge and pin group of each controller, from its placed pin shapes
proc pin_extent {inst} {
    set x0 {}; set y0 {}; set x1 {}; set y1 {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        lappend x0 [$box xMin]; lappend y0 [$box yMin]
        lappend x1 [$box xMax]; lappend y1 [$box yMax]
    }
    return [list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::min {*}$y0] \
        [tcl::mathfunc::max {*}$x1] [tcl::mathfunc::max {*}$y1]]
}

set die_centre_y [expr {$die_y1 / 2}]
dict for {name place} $placements {
    lassign $place orient x y side row
    set inst [dict get $banks $name]
    set box [$inst getBBox]
    lassign [pin_extent $inst] px0 py0 px1 py1
    set facing [expr {$side eq "west" ? $px1 == [$box xMax] : $px0 == [$box xMin]}]
    set group_distance [expr {$row eq "south" ? [$box yMax] - $py1 : $py0 - [$box yMin]}]
    puts [format "%s %-4s at (%s, %s), pins %s to %s um, %s um from the near end, pin edge %s" \
        $name $orient [dbu_um [$box xMin]] [dbu_um [$box yMin]] [dbu_um $py0] [dbu_um $py1] \
        [dbu_um $group_distance] [expr {$facing ? "faces the column" : "DOES NOT face the column"}]]
    if {!$facing} {
        error "$name: pin edge does not face the column"
    }
}

set west_edge [[[dict get $banks u_bank0] getBBox] xMax]
set east_edge [[[dict get $banks u_bank1] getBBox] xMin]
set channel_west [expr {[[[dict get $banks u_bank2] getBBox] yMin] - [[[dict get $banks u_bank0] getBBox] yMax]}]
set channel_east [expr {[[[dict get $banks u_bank3] getBBox] yMin] - [[[dict get $banks u_bank1] getBBox] yMax]}]
puts "die [dbu_um $die_x1] x [dbu_um $die_y1] um, core [dbu_um $core_width] x [dbu_um $core_height] um"
puts "column [dbu_um [expr {$east_edge - $west_edge}]] um, channels [dbu_um $channel_west] and [dbu_um $channel_east] um"
if {$channel_west > [um 40] || $channel_east > [um 40]} {
    error "channel between controllers wider than 40 um"
}

# Halos and channels
# Rows stop 4.6 um beside and 5.44 um above and below every controller. The
# plain channels between the controllers of a column get a soft blockage, so the
# placer leaves them to buffers.
set halo_x 4.6
set halo_y 5.44
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo_x -halo_width_y $halo_y

foreach {lower upper} {u_bank0 u_bank2 u_bank1 u_bank3} {
    set low [[dict get $banks $lower] getBBox]
    set high [[dict get $banks $upper] getBBox]
    set blockage [odb::dbBlockage_create $block [$low xMin] [$low yMax] [$low xMax] [$high yMin]]
    $blockage setSoft
}

# Column rows
# The column's rows run from the west to the east controller's halo, and the
# port slots below are spread over the same width. The logic has no placement
# region: placed in exclusive regions (port units and registers at the south
# end, the scheduler, crossbar, BIST engine and fail capture round the die
# center, each sized at 15%), it piled up against the regions' facing edges
# (50 to 73% in 50 um bins), with an empty band of 150 um between them, and
# the global route's overflow lay just north of the pile (runs r07 and r09).
set region_x0 [expr {$west_edge + [um $halo_x]}]
set region_x1 [expr {$east_edge - [um $halo_x]}]

# Ports
# Every port sits on the south edge within the column, in five groups from west
# to east: cpu0, cpu1, the clock, test and register pins, dma and net. The clock
# pin lands near the column's middle. Pins are set in slots one met4 track wide,
# each holding a met4 pin on the track and a met2 pin on the next met2 track, and
# the spare slots are spread evenly between the groups.
proc port_bits {names} {
    set bits {}
    foreach name $names {
        set found [lsort -dictionary [lmap port [get_ports $name] {get_full_name $port}]]
        if {![llength $found]} { error "no port $name" }
        lappend bits {*}$found
    }
    return $bits
}

set pin_groups {}
foreach requester {cpu0 cpu1 control dma net} {
    if {$requester eq "control"} {
        lappend pin_groups [port_bits {scan_in* scan_out* scan_en test_mode rst_n clk clk_reg rst_reg_n
            reg_req reg_ack reg_write reg_addr* reg_wdata* reg_rdata*}]
    } else {
        lappend pin_groups [port_bits [lmap signal {req_valid req_ready req_write req_addr* req_wdata*
            req_id* rsp_valid rsp_id* rsp_rdata*} {string cat ${requester}_ $signal}]]
    }
}
set pin_count [llength [concat {*}$pin_groups]]
if {$pin_count != [llength [all_inputs]] + [llength [all_outputs]]} {
    error "pin groups hold $pin_count of [expr {[llength [all_inputs]] + [llength [all_outputs]]}] ports"
}

set slot_pitch [um 0.92]
set first_slot [snap_up [expr {$region_x0 - [um 0.46]}] $slot_pitch]
set first_slot [expr {$first_slot + [um 0.46]}]
set slot_count [expr {($region_x1 - $first_slot) / $slot_pitch}]
set used_slots 0
foreach group $pin_groups {
    incr used_slots [expr {([llength $group] + 1) / 2}]
}
set gap [expr {($slot_count - $used_slots) / ([llength $pin_groups] + 1)}]
if {$gap < 0} {
    error "the column holds $slot_count pin slots, $used_slots needed"
}

set slot $gap
foreach group $pin_groups {
    set layer met4
    foreach pin $group {
        set x [expr {$first_slot + $slot * $slot_pitch}]
        if {$layer eq "met4"} {
            place_pin -pin_name $pin -layer met4 -location [list [dbu_um $x] 1.0] \
                -pin_size {0.6 2.0} -force_to_die_boundary
            set layer met2
        } else {
            place_pin -pin_name $pin -layer met2 -location [list [dbu_um [expr {$x + [um 0.23]}]] 1.0] \
                -pin_size {0.28 2.0} -force_to_die_boundary
            set layer met4
            incr slot
        }
    }
    if {$layer eq "met2"} { incr slot }
    incr slot $gap
}
puts "ports: $pin_count in $used_slots of $slot_count slots, [dbu_um [expr {$gap * $slot_pitch}]] um between groups"

# Power grid
source $::env(TOP_ROOT)/flow/smem/pdn.tcl

# Revision straps
# No repair may resize, buffer, merge or move the eight tie cells of ID[7:0].
# global_connect skips a dont_touch cell, so they are marked after the grid.
set straps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_regs/g_revision*u_strap [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
        }
        incr straps
    }
}
if {$straps != 8} {
    error "floorplan: $straps revision straps, expected 8"
}

save_stage 2_floorplan
