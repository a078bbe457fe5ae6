# Gate on a placed database: constraints that match nothing, unconstrained
# endpoints, illegal macros and unconnected supplies stop the flow.
#
# usage: STAGE_DB=build/bank/3_place.odb STAGE_SDC=constraints/smem_bank.sdc \
#        openroad -no_init -exit flow/checks/stage_gate.tcl

set failures {}

source flow/common/libraries.tcl
read_db $::env(STAGE_DB)

# Constraints
# A pattern that matches nothing only warns in OpenSTA, so every mode's SDC is
# read here with those warnings turned into a count.
foreach mode {func bist shift} {
  set ::env(SIGNOFF_MODE) $mode
  set log build/checks/stage_gate_sdc_$mode.log
  file mkdir build/checks
  tee -variable text -quiet [list read_sdc $::env(STAGE_SDC)]
  set stream [open $log w]
  puts $stream $text
  close $stream
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|matched no|no valid objects)} $text]
  if {$unmatched > 0} {
    lappend failures "$mode: $unmatched constraint patterns match nothing (see $log)"
  }

  set checks build/checks/stage_gate_setup_$mode.rpt
  check_setup -verbose > $checks
  if {[file size $checks] > 0} {
    lappend failures "$mode: check_setup reports unconstrained or unclocked points (see $checks)"
  }
}

# Macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [expr {[$block getDbUnitsPerMicron] / 200}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  lappend failures "no macro found"
}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {![string match *PLACED* [$macro getPlacementStatus]] && ![string match *FIRM* [$macro getPlacementStatus]]} {
    if {[$macro getPlacementStatus] ne "LOCKED"} {
      lappend failures "$name is not placed ([$macro getPlacementStatus])"
    }
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "$name lies outside the die"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "$name is off the 5 nm manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin]
        && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# Supplies
foreach net {VPWR VGND} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net: $message"
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins are on no net"
}

# Verdict
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "stage gate: FAIL $failure"
  }
  exit 1
}
puts "stage gate: pass ([llength $macros] macros, three modes)"
