# Port registers' clock arrival
# The top times every port against the mean clock arrival of the registers on
# port paths, and sign-off wants each of them within 0.5 ns of that mean. The
# tree builder balances the gated branches only coarsely: after the first tree
# the lane registers behind one gate arrived 0.6 ns early and the response
# registers 0.6 ns late. Early leaf nets get one more clock buffer at their
# driver, round by round, until every port register is within 0.25 ns of the
# latest one.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# Registers on port paths, as in the func mode: the scan controls are held by
# case analysis there, so their pins and the scan data pins don't count
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock] || [string match *dlclkp* [$master getName]]}]
}

set port_registers {}
foreach direction {INPUT OUTPUT} {
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq $direction && ![regexp {^(clk|scan_en|test_mode|scan_in\[\d+\])$} [$bterm getName]]} {
      lappend nets [$bterm getNet]
    }
  }
  set visited [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      if {[is_register $inst]} {
        set master [$inst getMaster]
        if {[$master isSequential] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
          dict set port_registers [$inst getName] $inst
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && ($direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal])} {
          lappend nets [$other getNet]
        }
      }
    }
  }
}
puts "port_clock: [dict size $port_registers] port registers"

set clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[dict exists $port_registers [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
    lappend clock_pins $pin
  }
}

proc arrival_spread {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}

set window 0.25
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  lassign [arrival_spread $clock_pins] earliest mean latest
  puts [format "port_clock: round %d, arrival %.3f to %.3f ns, mean %.3f ns" $round $earliest $latest $mean]

  # Latest port register arrival on each leaf net
  set leaf_latest [dict create]
  foreach pin $clock_pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $leaf_latest [$net getName]] || [dict get $leaf_latest [$net getName]] < $arrival} {
      dict set leaf_latest [$net getName] $arrival
    }
  }
  set delayed 0
  dict for {name arrival} $leaf_latest {
    if {$arrival >= $latest - $window} {
      continue
    }
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set master [[$driver getInst] getMaster]
    set cell [expr {[string match *clkbuf* [$master getName]] ? [$master getName] : "sky130_fd_sc_hd__clkbuf_8"}]
    set box [$driver getBBox]
    insert_buffer -buffer_cell $cell -net $name \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name clkbuf_port_delay -net_name clk_port_delay
    incr delayed
  }
  if {!$delayed} {
    break
  }
  puts "port_clock: $delayed leaf nets delayed by one buffer"
  detailed_placement
}
