# Port registers' clock arrival
# The top times every port against the mean clock arrival of all registers,
# and sign-off wants each register on a port path within 0.5 ns of that mean.
# The tree builder balances the gated branches only coarsely: after the first
# tree the lane registers behind one gate arrived 0.6 ns early and the
# response registers 0.6 ns late. A leaf net whose port registers all arrive
# more than 0.25 ns before the mean gets one more clock buffer at its driver,
# and one that arrives more than 0.25 ns after it loses a buffer that an
# earlier round put there, round by round. Measured against the latest port
# register instead, the delays overshot and one capture register ended
# 0.52 ns after the mean in the routed block.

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

proc mean_arrival {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# After routing the caller sets port_clock_parasitics empty and keeps its
# extracted parasitics. The instances whose output nets change are kept in
# port_clock_changed for its rerouting.
if {![info exists port_clock_parasitics]} {
  set port_clock_parasitics {estimate_parasitics -placement}
}
set port_clock_changed {}
set all_clock_pins [all_registers -clock_pins]
if {![info exists port_clock_window]} {
  set port_clock_window 0.25
}
set window $port_clock_window
for {set round 1} {$round <= 8} {incr round} {
  eval $port_clock_parasitics
  set mean [mean_arrival $all_clock_pins]
  set arrivals [lmap pin $clock_pins {get_property $pin arrival_max_rise}]
  puts [format "port_clock: round %d, port registers %.3f to %.3f ns, mean of all registers %.3f ns" $round \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]

  # Earliest and latest port register on each leaf net
  set leaf_range [dict create]
  foreach pin $clock_pins {
    set name [[[sta::sta_to_db_pin $pin] getNet] getName]
    set arrival [get_property $pin arrival_max_rise]
    if {[dict exists $leaf_range $name]} {
      lassign [dict get $leaf_range $name] low high
      dict set leaf_range $name [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    } else {
      dict set leaf_range $name [list $arrival $arrival]
    }
  }
  set delayed 0
  set advanced 0
  dict for {name range} $leaf_range {
    lassign $range low high
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    if {$high < $mean - $window} {
      set master [$inst getMaster]
      set cell [expr {[string match *clkbuf* [$master getName]] ? [$master getName] : "sky130_fd_sc_hd__clkbuf_8"}]
      set box [$driver getBBox]
      insert_buffer -buffer_cell $cell -net $name \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name clkbuf_port_delay -net_name clk_port_delay
      lappend port_clock_changed [$inst getName]
      incr delayed
    } elseif {$low > $mean + $window && [string match clkbuf_port_delay* [$inst getName]]} {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      lappend port_clock_changed [[[$input getFirstOutput] getInst] getName]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr advanced
    }
  }
  if {!$delayed && !$advanced} {
    break
  }
  puts "port_clock: $delayed leaf nets delayed and $advanced advanced by one buffer"
  detailed_placement
}
