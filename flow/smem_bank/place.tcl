# smem_bank placement

source flow/common/libraries.tcl
read_db build/bank/2_floorplan.odb
read_sdc constraints/smem_bank.sdc
source flow/common/rc.tcl

# The flow leaves the test controls and the macro owner free, so that repair
# buffers their nets and the paths of every mode are timed at once. The
# sign-off modes hold them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis $owner_pin

# Cells kept out of repair: probe and low-power cells as in the platform, and
# the enable flops, whose scan twins are slow
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedf*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Capture flops
# Each macro output feeds one capture flop and nothing else. The flop is put
# in front of its pin, in the first row clear of the macro's halo, and held
# there through global placement, so that the dout1 flops stay in the channels
# at the die's short edges and every dout net stays well under 27.6 fF. The
# pins of a face stand about 12 um apart, so a flop that would overlap its
# neighbour goes one row further out.
set halo [expr {round(2.0 * $dbu)}]
set core_y0 [$core yMin]
set held {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  set faces [dict create below {} above {}]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set pin_box [$iterm getBBox]
    set face [expr {[odb::Rect_yMin $pin_box] == [$macro_box yMin] ? "below" :
      [odb::Rect_yMax $pin_box] == [$macro_box yMax] ? "above" : "side"}]
    if {$face eq "side"} {
      error "place: [$macro getName]/[[$iterm getMTerm] getName] is on a side face"
    }
    dict lappend faces $face [list [expr {(([odb::Rect_xMin $pin_box] + [odb::Rect_xMax $pin_box]) / 2)}] \
      [[lindex $loads 0] getInst]]
  }
  foreach face {below above} {
    if {$face eq "below"} {
      set first_row [expr {$core_y0 + (([$macro_box yMin] - $halo - $core_y0) / $row_height - 1) * $row_height}]
      set step [expr {-$row_height}]
    } else {
      set first_row [expr {$core_y0 + (([$macro_box yMax] + $halo - $core_y0 + $row_height - 1) / $row_height) * $row_height}]
      set step $row_height
    }
    set row_end {}
    foreach entry [lsort -integer -index 0 [dict get $faces $face]] {
      lassign $entry pin_x flop
      set flop_width [[$flop getMaster] getWidth]
      set x [expr {$pin_x - $flop_width / 2}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
      set row 0
      while {$row < [llength $row_end] && [lindex $row_end $row] > $x} {
        incr row
      }
      if {$row == [llength $row_end]} {
        lappend row_end 0
      }
      lset row_end $row [expr {$x + $flop_width}]
      $flop setLocation $x [expr {$first_row + $row * $step}]
      $flop setPlacementStatus FIRM
      lappend held $flop
    }
    puts "place: [$macro getName] $face, [llength [dict get $faces $face]] capture flops in [llength $row_end] rows"
  }
}
puts "place: [llength $held] capture flops held at the macro pins"

# Pin escape
# Every signal pin enters on met3 from the east edge, one on every second
# track. With the lane registers packed against the edge, global routing
# overflowed on met3 and met1 in the 40 um next to the pins, so that strip is
# blocked softly over the pin span. Port buffers can still be legalised there.
set pin_low [expr {[$core yMax]}]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set pin_low [expr {min($pin_low, [[$bpin getBBox] yMin])}]
  }
}
set strip [expr {round(40.0 * $dbu)}]
set escape [odb::dbBlockage_create $block \
  [expr {[$core xMax] - $strip}] [expr {$pin_low - $strip}] [$core xMax] [$core yMax]]
$escape setSoft

# Strip beside the north macro
# Every net between the gap and the logic runs north through the strip east
# of u_sram1, and with logic placed there as well global routing overflowed
# by about 140 at its north end. The strip is blocked softly, so that it
# holds only repair buffers.
set north_macro [$block findInst u_sram1/u_macro]
set strip_box [$north_macro getBBox]
set beside [odb::dbBlockage_create $block [$strip_box xMax] [$strip_box yMin] [$core xMax] [$strip_box yMax]]
$beside setSoft

# Global placement
# At a density of 0.60 the lane registers and queues were packed into a strip
# 140 um wide along the pin edge, and global routing overflowed there by 4,300
# tracks, two thirds of them horizontal. A lower density and routability mode
# spread them toward the die center.
# Signals stay on met1 to met4, and the placer's congestion estimate must see
# the same layers as the router.
set_routing_layers -signal met1-met4 -clock met3-met4
global_placement -timing_driven -routability_driven -density 0.42

foreach flop $held {
  $flop setPlacementStatus PLACED
}

# Spare cells
# A group within 100 um of every site takes about 65 groups. Two kinds
# alternate: gates with a scan flop, and the cells that the routed ECO used
# (buf_16 for long nets, clkbuf_16 for a slow clock leaf, a delay cell for
# hold, a diode) with buf_4. No group comes within 15 um of a macro's north
# or south face, where the capture flops stand. Runs of 13 um fit between the
# taps of the 18 um channels west of the macros.
source flow/common/spares.tcl
place_spare_groups {{inv_2 nand2_2 nor2_2 a21oi_2 sdfrtp_4} {buf_4 buf_16 dlygate4sd1_1 clkbuf_16 diode_2}} \
  100 {0 15} 13
write_db build/bank/3_1_global.odb

# Scan chains
source flow/smem_bank/scan_stitch.tcl

# Ports and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -buffer_cell sky130_fd_sc_hd__buf_2
buffer_ports -outputs -buffer_cell sky130_fd_sc_hd__buf_4

repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
# The gain-based buffering of -pre_placement builds fanout trees for scan_en
# and test_mode, which plain repair strings into long chains. A second pass
# with 20% margin clears the slews that it leaves near the limit.
# Nets between the gap and the logic run 500 to 900 um. Left whole, global
# routing's antenna repair put 2,300 diodes on them and still left 19 nets
# over the ratio, so wires are buffered every 400 um.
repair_design -pre_placement -max_wire_length 400
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 400

# Legalisation
# conb_1 beside some cells breaks npc.2, so it gets a site of room on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Repair estimates take wires straight over the macros, which block met1 to
# met4, and some buffers land there. Legalising moves them up to 200 um, so
# the nets are repaired once more from the legal places.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 400
detailed_placement
check_placement -verbose

# Supplies of the new buffers
global_connect

write_db build/bank/3_place.odb

