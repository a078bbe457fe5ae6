# Scan flops

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
set added_area 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> flop]} {
    continue
  }
  set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop]
  if {$twin eq "NULL"} {
    error "scan_replace: [$master getName] has no scan twin"
  }

  # dbInst::swapMaster wants matching pins, so the flop is rebuilt under its own name
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable

  incr replaced
  set added_area [expr {$added_area + [$twin getArea] - [$master getArea]}]
}

set dbu [$block getDbUnitsPerMicron]
puts [format "scan_replace: %d flops, %.0f um2 added" $replaced [expr {$added_area / double($dbu * $dbu)}]]
