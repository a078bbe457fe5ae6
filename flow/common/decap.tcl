# Decap fill in the white space, ahead of the plain fill
#
# Every gap beside a logic cell keeps clear sites at that end, so that diodes
# and the cells of a later ECO can still be legalised next to their pins; the
# rest of the gap takes the largest decap cells that fit. The clear sites and
# gaps under three sites get plain fill in the final stage.

proc insert_decap_fill {clear_sites} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set sizes {12 8 6 4 3}
  foreach size $sizes {
    set master($size) [$db findMaster sky130_fd_sc_hd__decap_$size]
  }

  # Cells by row, and the taller blocks
  set by_row [dict create]
  set tall {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMax] - [$box yMin] > $row_height} {
      lappend tall [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    set logic [expr {![regexp {__(tapvpwrvgnd|fill|decap)_} [[$inst getMaster] getName]]}]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $logic]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set area [$blockage getBBox]
      lappend tall [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    }
  }

  set count [dict create]
  set index 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set cells {}
    if {[dict exists $by_row $y]} {
      foreach cell [dict get $by_row $y] {
        lassign $cell x0 x1
        if {$x1 > [$box xMin] && $x0 < [$box xMax]} {
          lappend cells $cell
        }
      }
    }
    foreach area $tall {
      lassign $area x0 y0 x1 y1
      if {$y1 > $y && $y0 < [$box yMax] && $x1 > [$box xMin] && $x0 < [$box xMax]} {
        lappend cells [list $x0 $x1 0]
      }
    }
    lappend cells [list [$box xMax] [$box xMax] 0]

    # Gaps between neighbours
    set x [$box xMin]
    set left_logic 0
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x0 x1 logic
      if {$x0 > $x} {
        set start [expr {$x + ($left_logic ? $clear_sites * $site_width : 0)}]
        set end [expr {$x0 - ($logic ? $clear_sites * $site_width : 0)}]
        set start [expr {[$box xMin] + (($start - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set free [expr {($end - $start) / $site_width}]
        while {$free >= 3} {
          foreach size $sizes {
            if {$size <= $free && ($free - $size == 0 || $free - $size >= 3)} {
              break
            }
          }
          set inst [odb::dbInst_create $block $master($size) decap_[incr index]]
          $inst setOrient [$row getOrient]
          $inst setLocation $start $y
          $inst setPlacementStatus PLACED
          dict incr count $size
          incr start [expr {$size * $site_width}]
          incr free -$size
        }
      }
      if {$x1 >= $x} {
        set x $x1
        set left_logic $logic
      }
    }
  }
  global_connect
  set summary {}
  foreach size $sizes {
    if {[dict exists $count $size]} {
      lappend summary "[dict get $count $size] decap_$size"
    }
  }
  puts "decap: $index cells ([join $summary {, }]), $clear_sites sites kept clear beside logic"
}

proc remove_decap_fill {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match decap_* [$inst getName]] && [string match *__decap_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "decap: $removed cells removed"
}
