# smem_bank ECO on the routed database: slew and port-register clock arrival

source flow/smem_bank/load.tcl
set_thread_count 8
set_routing_layers -signal met1-met4 -clock met3-met4
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The decap fill left in load.tcl, and comes back ahead of the router
source flow/common/decap.tcl

# Room for an ECO cell at (x, y), in database units
proc clear_decap_near {x y radius} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match decap_* [$inst getName]] || ![string match *__decap_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $x) <= $radius && abs(([$box yMin] + [$box yMax]) / 2 - $y) <= $radius} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# Parasitics from the kit's slow extraction rules
# The wires that detour round the north macro are much longer than the
# estimates of placement and repair took them for. In the first clean route a
# net from the gap to the logic ran 0.48 ns over the slew limit at ss. The
# extraction reaches the timer's corners only through a SPEF file; without
# it the timer saw no wire at all and found no slew violation.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef build/bank/5_2_eco_max.spef
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
  read_spef -corner $corner build/bank/5_2_eco_max.spef
}
proc report_eco {label} {
  set slew [sta::max_slew_violation_count]
  report_slack $label
  puts "$label: $slew pins over their slew limit"
}
report_eco "routed"

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Strongest cell of a master's family (the same name up to its drive number)
proc strongest {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> family size]} {
    return $master
  }
  set best $master
  foreach cell [get_lib_cells ${family}*] {
    set name [get_name $cell]
    set other [string range $name [string length $family] end]
    if {[string is digit -strict $other] && $other > $size} {
      set size $other
      set best [[ord::get_db] findMaster $name]
    }
  }
  return $best
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets round the north macro
# A net between the gap and the logic routes round u_sram1 through the strip
# east of it, about twice as far as placement and repair estimate, and after
# repair its far end still stood up to 0.41 ns over the slew limit with a
# buf_12 driving it. Such a net, if over 0.5 ns as routed, gets a buffer in
# the strip, level with the middle of its run: at a threshold of 0.6 ns, one
# net that stood at 0.57 ns as routed ended at 0.79 ns after the ECO's own
# route (0.32 pF of wire), which the repair below, on global-route
# parasitics, did not see, and a buf_16 beside its driver left it at 0.81 ns.
# Every other such net whose driver is not the strongest of its family gets
# a buf_16 beside the driver. (Resizing the driver in place stopped the
# estimator with EST-0104, on the extracted parasitics and inside the
# incremental global route alike.)
# A clock net buffered in the strip in the first version delayed its capture
# registers and broke hold by 0.81 ns at ss, so clock nets are handled below.
set strip_macro [[$block findInst u_sram1/u_macro] getBBox]
set strip_x [expr {([$strip_macro xMax] + [[$block getCoreArea] xMax]) / 2}]
set split 0
set upsized_crossing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set worst 0.0
  set north 0
  set south 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    set box [[$iterm getInst] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y > [$strip_macro yMax]} {
      incr north
    } elseif {$y < [$strip_macro yMin]} {
      incr south
    }
  }
  set box [[$driver getInst] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set from_south [expr {$y < [$strip_macro yMin] && $north > 0}]
  set from_north [expr {$y > [$strip_macro yMax] && $south > 0}]
  if {$worst > 0.5 && ($from_south || $from_north)} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [$net getName] \
      -location [list [expr {$strip_x / double($dbu)}] [expr {([$strip_macro yMin] + [$strip_macro yMax]) / 2.0 / $dbu}]] \
      -buffer_name strip_buffer -net_name strip_net
    incr split
  } elseif {$from_south || $from_north} {
    set inst [$driver getInst]
    if {[strongest [$inst getMaster]] ne [$inst getMaster]} {
      lassign [centre $driver] x y
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [$net getName] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name drive_buffer -net_name drive_net
      incr upsized_crossing
    }
  }
}
puts "eco: $split nets round the north macro buffered in the strip, $upsized_crossing others given a buf_16 at their driver"

# Clock nets round the macros
# Clock nets are left to the tree, but tree nets that route round the macros
# stood at up to 0.95 ns at ss after the first ECOs. Such a net whose driver
# is not the strongest of its family gets a clkbuf_16 beside it. Where the
# driver already is, the sinks
# more than 400 um from it get a clkbuf_16 of their own, beside the nearest
# of them: the tree's first-level net clknet_1_0_0_clk ran from its
# clkbuf_16 north of u_sram1 to sinks in the gap and below u_sram0, with
# 0.49 pF of wire, and stood at 0.86 ns at ss. The port-register balancing
# and hold repair below then see the new delays.
set upsized 0
set split_clock 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  set inst [$driver getInst]
  if {$worst <= 0.6 || ![regexp {clkbuf|dlclkp} [[$inst getMaster] getName]]} {
    continue
  }
  if {[strongest [$inst getMaster]] ne [$inst getMaster]} {
    puts "eco: clock net [$net getName] at [format %.3f $worst] ns, a clkbuf_16 at its [[$inst getMaster] getName] driver"
    lassign [centre $driver] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [$net getName] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_drive -net_name clk_drive
    incr upsized
    continue
  }
  lassign [centre $driver] x0 y0
  set far {}
  set nearest {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [centre $iterm] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance > 400 * $dbu} {
      lappend far [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $x $y]
      }
    }
  }
  if {[llength $far]} {
    lassign $nearest distance x y
    puts "eco: clock net [$net getName] at [format %.3f $worst] ns, [llength $far] sinks over 400 um from its driver buffered"
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $far \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_far -net_name clk_far
    incr split_clock
  }
}
puts "eco: $upsized clock nets given a clkbuf_16 at their driver, $split_clock clock nets split"
detailed_placement

# Global route afresh
# The router's first passes find wires that they can't read in the routed
# database (DRT-1010, non-orthogonal wires at pins of nets that the ECO never
# touched), so every signal net is routed again. A global route of its own,
# as in the global-route stage, gives the repairs below the wires round the
# macros; repair on the routed database alone (an incremental global route
# started there) left the segments to the new strip buffers unrepaired, and
# started after the edits it had not ended after 30 minutes.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set_global_routing_layer_adjustment met1 0.40
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.10
pin_access
global_route -congestion_iterations 50 -congestion_report_file build/bank/5_2_congestion.rpt
estimate_parasitics -global_routing
report_eco "global route after the strip buffers"

# Repair on the global route
# The slew margin is 40%, since the global route's estimate reads below the
# extraction on these detours, and the diodes of the antenna rounds below add
# load: at a margin of 20% one net from the gap to the logic, driven by a
# buf_12, ended at 0.79 ns at ss once extracted, and at 30% a repair buffer's
# input net with a diode on it ended at 0.752 ns against 0.75.
global_route -start_incremental
repair_design -slew_margin 40 -cap_margin 20

# Port registers' clock arrival
# The incremental global route keeps the parasitics of the nets that it
# reroutes; a new estimate inside it stops with EST-0104, so new clock
# buffers count with their own delay only.
set port_clock_parasitics {}
source flow/smem_bank/port_clock.tcl
detailed_placement

# Hold, with the new clock buffers in place
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 2
detailed_placement
global_route -end_incremental -congestion_report_file build/bank/5_2_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_eco "global route after repair"

set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr touched
  }
}
puts "eco: $touched cells new, resized or moved, [llength $port_clock_changed] clock drivers changed"

# Detailed route and antennas
insert_decap_fill 2
detailed_route -output_drc build/bank/5_2_drc.rpt -droute_end_iter 10 -verbose 1

set rounds 0
while {[check_antennas -report_file build/bank/5_2_antennas.rpt] && $rounds < 2} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  global_connect
  detailed_route -output_drc build/bank/5_2_drc.rpt -droute_end_iter 10 -verbose 1
  incr rounds
}

# A net that still breaks the rule after those rounds already carries
# diodes, which repair_antennas leaves alone (GRT-0243): it gets one more
# diode beside the pin that breaks the rule, and the router wires it in. In
# the first run of this stage one SRAM address net stood at 8,577 against
# 7,495 on met4 after two rounds.
proc violating_pins {path} {
  set found {}
  set net ""
  set report [open $path]
  while {[gets $report line] >= 0} {
    set words [split [string trim $line]]
    if {[lindex $words 0] eq "Net:"} {
      set net [lindex $words end]
    } elseif {[lindex $words 0] eq "Pin:" && $net ne ""} {
      lappend found [list $net [lindex $words end-1]]
      set net ""
    }
  }
  close $report
  return $found
}
if {[check_antennas -report_file build/bank/5_2_antennas.rpt]} {
  set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set added 0
  global_route -start_incremental
  foreach entry [violating_pins build/bank/5_2_antennas.rpt] {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$net eq "NULL" || $inst eq "NULL"} {
      error "eco: antenna report names $net_name at $pin_name, which the database does not hold"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    lassign [centre $iterm] x y
    clear_decap_near $x $y [expr {10 * $dbu}]
    set diode [odb::dbInst_create $block $diode_master eco_diode_[incr added]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    puts "eco: one more diode on $net_name at $pin_name"
  }
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route -output_drc build/bank/5_2_drc.rpt -droute_end_iter 10 -verbose 1
}

# A pin that still breaks the rule gets a buf_8 in front of it, whose larger
# gate takes the long run. In r18 a met1 run into an output port's buf_2
# stood at a side-area ratio of 527 against 400 with three diodes on the net,
# since the diodes joined it above met1. The router's next pass moved two
# other nets into the same fault, so this goes round up to three times. The
# cell is made by hand, because insert_buffer stops with EST-0104 once decap
# cells have been removed.
set guard_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set guarded 0
for {set round 1} {$round <= 3 && [check_antennas -report_file build/bank/5_2_antennas.rpt]} {incr round} {
  global_route -start_incremental
  foreach entry [violating_pins build/bank/5_2_antennas.rpt] {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    lassign [centre $iterm] x y
    clear_decap_near $x $y [expr {10 * $dbu}]
    set guard [odb::dbInst_create $block $guard_master eco_guard_[incr guarded]]
    set guard_net [odb::dbNet_create $block eco_guard_net_$guarded]
    $iterm disconnect
    $iterm connect $guard_net
    [$guard findITerm A] connect $net
    [$guard findITerm X] connect $guard_net
    $guard setLocation $x $y
    $guard setPlacementStatus PLACED
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: a buf_8 in front of $pin_name on $net_name"
  }
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route -output_drc build/bank/5_2_drc.rpt -droute_end_iter 10 -verbose 1
}
set left [check_antennas -report_file build/bank/5_2_antennas.rpt]
puts "eco: [llength [violating_pins build/bank/5_2_antennas.rpt]] pins break an antenna rule"

# Router's markers
set markers 0
set report [open build/bank/5_2_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
puts "eco: $markers markers left by the router"

# The database goes out ahead of extraction, which drops the router's patches
write_db build/bank/5_2_eco.odb
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef build/bank/5_2_eco_max.spef
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
  read_spef -corner $corner build/bank/5_2_eco_max.spef
}
report_eco "after the ECO"
