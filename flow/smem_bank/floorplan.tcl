# smem_bank floorplan: outline, macros, pins, taps and power grid

source flow/common/libraries.tcl
read_db build/bank/1_synth.odb
read_sdc constraints/smem_bank.sdc
source flow/common/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops first, so the outline is sized for the netlist that is placed
source flow/smem_bank/scan_replace.tcl

# Outline
# Cells, taps and macros fill 54% of the core. tapcell puts a tap in every row
# each 2 x 14 um, so taps cover a fixed share of the rows beside the macros.
# The die is exactly twice as tall as wide, and its height is a multiple of
# the met5 pitch (3.4 um) so that mirrored copies keep their pins and straps
# on the top's tracks.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set area [expr {[[$inst getMaster] getArea] / double($dbu * $dbu)}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilisation 0.54
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tap_distance 14.0
set tap_share [expr {[$tap_master getWidth] / double($dbu) / (2 * $tap_distance)}]
set core_target [expr {($cell_area + (1 - $tap_share) * $macro_area) / ($utilisation - $tap_share)}]

# (width - 2 margin_x) (2 width - 2 margin_y) = core area, solved for the width
set margin_x 4.6
set margin_y 5.44
set a 2.0
set b [expr {-(4 * $margin_x + 2 * $margin_y)}]
set c [expr {4 * $margin_x * $margin_y - $core_target}]
set width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set width [expr {ceil($width / 1.7) * 1.7}]
set height [expr {2 * $width}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um" \
  $cell_area $macro_area $width $height]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macros
# The macros keep their pins on the faces that the router reaches in its
# preferred directions: met4 pins on the faces that run east to west, met3
# pins on the faces that run north to south. Turned R90 (the first routed
# run), the met4 pins faced east and west, every way out of them ran against
# met4's direction, and 202 router markers were left at those faces.
# Both macros stand at the south end, u_sram0 mirrored (MX) below u_sram1
# (R0), so that their port-0 faces (din0, dout0, wmask0 and most address pins)
# look at each other across a gap of 70 um or more that holds the shared address and
# control drivers and the dout0 capture flops. The logic fills the north end
# beside the pin span. With one macro at each end and the logic between them,
# the 330 pins beside the north macro had to run south through the 117 um strip
# east of it, and global routing overflowed by 7,165 there and over the macro.
# u_sram1's dout1 face looks at the logic, u_sram0's at a 40 um channel along
# the south edge. Both stand 20 um from the west edge for the west face's met3
# pins (addr0, clk0, csb0, web0).
# In y, each macro sits with its side pins' centres on met3 tracks, and with
# its top edge 0.56 to 0.70 um above a line of the global router's 6.9 um grid.
# The global router takes the vertical capacity out of a grid cell that the
# macro covers in part, and the top-face pins, 1.06 um deep, must lie in a cell
# that keeps it. With top edges 0.8 to 2.0 um above a line, 111 to 155
# overflows stayed in the cells of those pins; the bottom faces routed at any
# position.
set channel_west 20.0
set channel_south 40.0
set gap 70.0
set gcell 6.9
set sram0 [$block findInst u_sram0/u_macro]
set sram1 [$block findInst u_sram1/u_macro]
set sram [$sram0 getMaster]
set macro_height [expr {[$sram getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set macro_x [expr {$core_x0 + round($channel_west / $site_width) * $site_width}]

set met3_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer met3]] getGridY]
set track_offset [expr {[lindex $met3_tracks 0] / double($dbu)}]
set track_pitch [expr {([lindex $met3_tracks 1] - [lindex $met3_tracks 0]) / double($dbu)}]
set pin_box [lindex [[lindex [[$sram findMTerm csb0] getMPins] 0] getGeometry] 0]
set pin_center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
# A macro origin y with fmod(y - snap, pitch) == 0 puts the side pins on tracks
# in R0. The side pins lie on one 0.68 um grid whose mirror image falls on the
# same grid, so MX keeps them on tracks too; the check below reads the placed
# pins of both.
set snap [expr {fmod($track_offset - $pin_center, $track_pitch)}]
if {$snap < 0} {
  set snap [expr {$snap + $track_pitch}]
}
proc on_track {y} {
  global snap track_pitch
  return [expr {round(($y - $snap) / $track_pitch) * $track_pitch + $snap}]
}

proc on_grid {lowest} {
  global gcell track_pitch macro_height
  set y [on_track $lowest]
  while {abs(fmod($y + $macro_height, $gcell) - 0.63) > 0.07} {
    set y [expr {$y + $track_pitch}]
  }
  return $y
}

set sram0_y [on_grid [expr {$core_y0 + $channel_south}]]
set sram1_y [on_grid [expr {$sram0_y + $macro_height + $gap}]]
place_macro -macro_name u_sram0/u_macro -location [list $macro_x $sram0_y] -orientation MX -exact
place_macro -macro_name u_sram1/u_macro -location [list $macro_x $sram1_y] -orientation R0 -exact
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] is off the manufacturing grid or outside the core"
  }
  set pin [[$inst findITerm csb0] getBBox]
  set centre [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set off [expr {fmod($centre - $track_offset + 1000 * $track_pitch, $track_pitch)}]
  if {min($off, $track_pitch - $off) > 0.001} {
    error "floorplan: [$inst getName] side pins are off the met3 tracks ($centre um)"
  }
  puts [format "floorplan: %s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Keep-outs
# A 2 um halo keeps rows off the macro edges.
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Taps
tapcell -distance $tap_distance -tapcell_master [$tap_master getName]

# Pins
# Every signal pin is on the east edge, toward the north end, which faces the
# die center in the R0 copy. From north to south they follow the data: clock,
# reset and scan inputs, the four request lanes, issue bits, bist_own and the
# test bus, then the two response lanes, the fail record and the scan outputs.
# An east edge takes a horizontal layer, and met3 is the one below met5 that
# the top can run to it. Pins sit on every second met3 track (1.36 um) from
# 20 um below the corner, and each group starts one pin pitch further on.
set groups {}
lappend groups {clk rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
for {set lane 0} {$lane < 4} {incr lane} {
  set pins [list "req_valid\[$lane\]" "req_write\[$lane\]"]
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend pins "req_id\[[expr {4 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 9} {incr bit} {
    lappend pins "req_row\[[expr {9 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend pins "req_wdata\[[expr {64 * $lane + $bit}]\]"
  }
  lappend groups $pins
}
lappend groups {req_issue[0] req_issue[1] req_issue[2] req_issue[3] bist_own}
set pins {}
for {set bit 0} {$bit < 80} {incr bit} {
  lappend pins "tbus\[$bit\]"
}
lappend groups $pins
foreach lane {rw r} {
  set pins [list rsp_${lane}_valid]
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend pins "rsp_${lane}_id\[$bit\]"
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend pins "rsp_${lane}_rdata\[$bit\]"
  }
  lappend groups $pins
}
set pins {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend pins "fail_rec\[$bit\]"
}
lappend groups $pins
lappend groups {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

set track [expr {[llength $met3_tracks] - 1 - int(20.0 / $track_pitch)}]
set placed {}
foreach pins $groups {
  foreach pin $pins {
    set y [expr {[lindex $met3_tracks $track] / double($dbu)}]
    place_pin -pin_name $pin -layer met3 -location [list [expr {$width - 0.5}] $y] -pin_size {1.0 0.3}
    lappend placed $y
    incr track -2
  }
  incr track -2
}
if {[llength $placed] != [llength [$block getBTerms]]} {
  error "floorplan: placed [llength $placed] of [llength [$block getBTerms]] pins"
}
puts [format "floorplan: %d pins from %.2f down to %.2f um" [llength $placed] [lindex $placed 0] [lindex $placed end]]

# Power grid
source flow/smem_bank/pdn.tcl

write_db build/bank/2_floorplan.odb
report_design_area
