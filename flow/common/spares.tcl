# Spare cell groups, placed fixed after global placement
#
# Groups stand at the centres of a cover of the rows: every site lies within
# the radius of a centre, since repair and the tree put buffers anywhere. The
# kinds of group alternate along a snake through the centres. Every gate input, the flops' D and reset pins and
# the diodes hang on the group's own tie cell, so that a metal change can lift
# any of them. Gates and ties are dont_touch. The flops are left free for the
# tree builder (a dont_touch sink stops it with ODB-0370), and the flow stitches
# them into the chains like any other scan flop. Repair can therefore resize a
# spare flop in place, and a fixed cell that grows overlaps its neighbour (a
# sdfrtp_1 grown to sdfrtp_4 covered a tap), so the flops are the largest of
# their family.

proc spare_cover {radius bin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Every row in bins, since repair buffers can land anywhere
  set bins [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $bin)}]
    for {set x [expr {[$box xMin] / double($dbu)}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + $bin / 2.0}]} {
      dict set bins "[expr {int($x / $bin)}] $y" 1
    }
  }
  set points {}
  foreach key [dict keys $bins] {
    lassign $key x y
    lappend points [list [expr {($x + 0.5) * $bin}] [expr {($y + 0.5) * $bin}]]
  }
  set points [lsort -real -index 1 [lsort -real -index 0 $points]]
  set count [llength $points]
  set reach [expr {$radius - $bin / sqrt(2.0)}]

  # Hexagonal lattice
  # Nodes a reach apart from every point cover the plane. Of 36 offsets of the
  # lattice, the one that leaves the fewest nodes with a point of their own
  # is taken.
  set pitch_x [expr {sqrt(3.0) * $reach}]
  set pitch_y [expr {1.5 * $reach}]
  set best_count 1e30
  for {set phase_x 0} {$phase_x < 6} {incr phase_x} {
    for {set phase_y 0} {$phase_y < 6} {incr phase_y} {
      set origin_x [expr {$phase_x * $pitch_x / 6.0}]
      set origin_y [expr {$phase_y * $pitch_y / 6.0}]
      set served [dict create]
      set index 0
      foreach point $points {
        lassign $point x y
        set row [expr {int(floor(($y - $origin_y) / $pitch_y))}]
        set best 1e30
        foreach r [list $row [expr {$row + 1}]] {
          set shift [expr {($r % 2) * $pitch_x / 2.0}]
          set column [expr {int(floor(($x - $origin_x - $shift) / $pitch_x))}]
          foreach c [list $column [expr {$column + 1}]] {
            set node_x [expr {$origin_x + $shift + $c * $pitch_x}]
            set node_y [expr {$origin_y + $r * $pitch_y}]
            set d [expr {hypot($x - $node_x, $y - $node_y)}]
            if {$d < $best} {
              set best $d
              set node [list $node_x $node_y]
            }
          }
        }
        dict lappend served $node $index
        incr index
      }
      if {[dict size $served] < $best_count} {
        set best_count [dict size $served]
        set best_served $served
      }
    }
  }

  # A node moves to the middle of its points where that keeps them all in reach
  set centres {}
  dict for {node members} $best_served {
    set x0 1e30
    set y0 1e30
    set x1 -1e30
    set y1 -1e30
    foreach index $members {
      lassign [lindex $points $index] x y
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
    }
    if {hypot($x1 - $x0, $y1 - $y0) / 2.0 <= $reach} {
      lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    } else {
      lappend centres $node
    }
  }

  # Every point within reach after the moves, else a centre on the worst one
  while {1} {
    set worst -1.0
    foreach point $points {
      lassign $point x y
      set best 1e30
      foreach centre $centres {
        set best [expr {min($best, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
      }
      if {$best > $worst} {
        set worst $best
        set far $point
      }
    }
    if {$worst <= $reach} {
      break
    }
    lappend centres $far
  }

  # Snake order: 2*radius bands from north to south
  set band [expr {2.0 * $radius}]
  set keyed {}
  foreach centre $centres {
    lassign $centre x y
    set row [expr {int((100000.0 - $y) / $band)}]
    lappend keyed [list $centre $row [expr {$row % 2 ? -$x : $x}]]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $entry 0}]
}

# Free sites of a row, as {start end} in database units, outside every fixed
# cell, blockage and keep-out box
proc spare_free_spans {row keepouts} {
  set block [ord::get_db_block]
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  set taken $keepouts
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set area [$blockage getBBox]
      lappend taken [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    }
  }
  foreach inst [dict get $::spare_row_fixed [$box yMin]] {
    lappend taken $inst
  }
  foreach area $taken {
    lassign $area x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} {
      continue
    }
    set next {}
    foreach span $spans {
      lassign $span s0 s1
      if {$x1 <= $s0 || $x0 >= $s1} {
        lappend next $span
        continue
      }
      if {$x0 > $s0} {
        lappend next [list $s0 $x0]
      }
      if {$x1 < $s1} {
        lappend next [list $x1 $s1]
      }
    }
    set spans $next
  }
  return $spans
}

# Place a list of masters as one run in a row, starting at x or after it;
# returns {x ...} for each, or {} if the run is longer than span
proc spare_fit {spans start masters pad span_limit origin} {
  set places {}
  set x $start
  foreach master $masters {
    set width [$master getWidth]
    set lead [expr {[string match *__conb_* [$master getName]] ? $pad : 0}]
    set placed 0
    foreach span $spans {
      lassign $span s0 s1
      set at [expr {max($x, $s0) + $lead}]
      set at [expr {$origin + (($at - $origin + $pad - 1) / $pad) * $pad}]
      if {$at + $width + $lead <= $s1} {
        lappend places $at
        set x [expr {$at + $width + $lead}]
        set placed 1
        break
      }
    }
    if {!$placed || $x - [lindex $places 0] > $span_limit || [lindex $places 0] - $start > $span_limit} {
      return {}
    }
  }
  return $places
}

proc place_spare_groups {kinds radius keepout_um row_width_um {flop_reach_um 0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  # Fixed cells by row, and keep-outs round the macros
  set ::spare_row_fixed [dict create]
  foreach row [$block getRows] {
    dict set ::spare_row_fixed [[$row getBBox] yMin] {}
  }
  set keepouts {}
  lassign $keepout_um margin_x margin_y
  set margin_x [expr {round($margin_x * $dbu)}]
  set margin_y [expr {round($margin_y * $dbu)}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend keepouts [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
        [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      if {[dict exists $::spare_row_fixed [$box yMin]]} {
        dict lappend ::spare_row_fixed [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set rows [dict create]
  foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
  }
  set row_ys [lsort -integer [dict keys $rows]]

  # Registers, for the reach of the spare flops
  set registers {}
  if {$flop_reach_um > 0} {
    foreach inst [$block getInsts] {
      if {[regexp {__s?e?df} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    }
  }

  set clock_net [[$block findBTerm clk] getNet]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
  set row_limit [expr {round($row_width_um * $dbu)}]
  set flops {}
  set kept {}
  set kept_nets {}
  set group 0
  foreach centre [spare_cover $radius 10.0] {
    lassign $centre cx cy
    set kind [lindex $kinds [expr {$group % [llength $kinds]}]]
    set name [format spare_%02d $group]

    # A group with no register within reach takes a kind without a flop, so
    # that the clock tree need not reach out to it
    if {$flop_reach_um > 0 && [lsearch -glob $kind sdf*] >= 0} {
      set near 0
      foreach register $registers {
        if {hypot([lindex $register 0] - $cx, [lindex $register 1] - $cy) <= $flop_reach_um} {
          set near 1
          break
        }
      }
      if {!$near} {
        foreach other $kinds {
          if {[lsearch -glob $other sdf*] < 0} {
            set kind $other
            break
          }
        }
      }
    }

    # Masters split into runs of about row_width_um, the tie cell first
    set runs {}
    set run [list $tie_master]
    set width [expr {[$tie_master getWidth] + 2 * $site_width}]
    foreach cell $kind {
      set master [$db findMaster sky130_fd_sc_hd__$cell]
      if {$master eq "NULL"} {
        error "spares: no master sky130_fd_sc_hd__$cell"
      }
      if {$width + [$master getWidth] > $row_limit} {
        lappend runs $run
        set run {}
        set width 0
      }
      lappend run $master
      incr width [$master getWidth]
    }
    lappend runs $run

    # Rows nearest the centre, each run in the row below the last
    set x_centre [expr {round($cx * $dbu)}]
    set y_centre [expr {round($cy * $dbu)}]
    set order [lsort -integer -index 1 [lmap y $row_ys {list $y [expr {abs($y - $y_centre)}]}]]
    set found {}
    foreach candidate $order {
      set first [lsearch -exact $row_ys [lindex $candidate 0]]
      if {$first + [llength $runs] > [llength $row_ys]} {
        continue
      }
      foreach shift {0 -10 10 -20 20 -30 30 -45 45 -60 60 -90 90} {
        set found {}
        set index $first
        foreach run $runs {
          set y [lindex $row_ys $index]
          if {$index > $first && $y - [lindex $row_ys [expr {$index - 1}]] != $row_height} {
            set found {}
            break
          }
          set run_width 0
          foreach master $run {
            incr run_width [$master getWidth]
          }
          set start [expr {$x_centre + round($shift * $dbu) - $run_width / 2}]
          set best {}
          foreach row [dict get $rows $y] {
            set spans [spare_free_spans $row $keepouts]
            set start_site [expr {[[$row getBBox] xMin] + (($start - [[$row getBBox] xMin]) / $site_width) * $site_width}]
            set places [spare_fit $spans $start_site $run $site_width \
              [expr {$run_width + 8 * $site_width}] [[$row getBBox] xMin]]
            if {$places ne {}} {
              set best [list $row $places]
              break
            }
          }
          if {$best eq {}} {
            set found {}
            break
          }
          lappend found [list [lindex $best 0] $run [lindex $best 1]]
          incr index
        }
        if {$found ne {}} {
          break
        }
      }
      if {$found ne {}} {
        break
      }
    }
    if {$found eq {}} {
      error "spares: no room for group $name near ($cx, $cy) um"
    }

    # Cells, ties and connections
    set low [odb::dbNet_create $block ${name}_lo]
    set high ""
    set counts [dict create]
    set tie ""
    set box_x0 1e12
    set box_y0 1e12
    set box_x1 -1e12
    set box_y1 -1e12
    foreach entry $found {
      lassign $entry row run places
      foreach master $run x $places {
        set cell [regsub {^sky130_fd_sc_hd__} [$master getName] {}]
        if {$master eq $tie_master} {
          set inst [odb::dbInst_create $block $master ${name}_tie]
          set tie $inst
        } else {
          dict incr counts $cell
          set inst [odb::dbInst_create $block $master ${name}_${cell}_[dict get $counts $cell]]
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        set box_x0 [expr {min($box_x0, [$box xMin])}]
        set box_y0 [expr {min($box_y0, [$box yMin])}]
        set box_x1 [expr {max($box_x1, [$box xMax])}]
        set box_y1 [expr {max($box_y1, [$box yMax])}]
        dict lappend ::spare_row_fixed [$box yMin] [list [expr {[$box xMin] - $site_width}] [$box yMin] \
          [expr {[$box xMax] + $site_width}] [$box yMax]]
        if {$inst eq $tie} {
          [$inst findITerm LO] connect $low
          continue
        }
        if {[regexp {^sdf} $cell]} {
          if {$high eq ""} {
            set high [odb::dbNet_create $block ${name}_hi]
          }
          [$inst findITerm D] connect $low
          [$inst findITerm RESET_B] connect $high
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm SCE] connect $scan_enable
          [$inst findITerm Q] connect [odb::dbNet_create $block [$inst getName]_q]
          lappend flops $inst
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        lappend kept $inst
      }
    }
    if {$high ne ""} {
      [$tie findITerm HI] connect $high
      lappend kept_nets $high
    }
    lappend kept $tie
    lappend kept_nets $low
    puts [format "spares: %s for (%.1f, %.1f) at (%.1f, %.1f) um, %s" $name $cx $cy [expr {$box_x0 / double($dbu)}] \
      [expr {$box_y0 / double($dbu)}] [join [lsort $kind] " "]]
    incr group
  }

  # global_connect skips a dont_touch cell, so the supplies go first
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  foreach net $kept_nets {
    $net setDoNotTouch 1
  }
  puts "spares: $group groups, [llength $flops] flops"
  return $flops
}
