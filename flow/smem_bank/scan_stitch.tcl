# Four scan chains, stitched by location after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 4
set band [expr {20.0 * $dbu}]

# Flops and synchroniser pairs
# The first stage of a synchroniser is always followed by its own second
# stage, so no chain ends on it and it feeds nothing but the next stage.
set flops {}
set second_stage [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__s(e?)df} [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  if {[string match {*/meta$*} [$inst getName]]} {
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        dict set second_stage [$inst getName] [$load getInst]
      }
    }
  }
}
set followers {}
dict for {first second} $second_stage {
  lappend followers [$second getName]
}

set units {}
foreach inst $flops {
  if {[$inst getName] in $followers} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend units [list $inst $x $y]
}

# Slabs and bands
# The flops are split into four horizontal slabs of equal count, north to
# south, one chain each. Within a slab the chain snakes through 20 um bands,
# starting at the east side where the scan pins are.
set units [lsort -integer -decreasing -index 2 $units]
set total [llength $flops]
set order {}
set start 0
set done 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set quota [expr {($total - $done) / ($chains - $chain)}]
  set slab {}
  set count 0
  while {$count < $quota && $start < [llength $units]} {
    set unit [lindex $units $start]
    lappend slab $unit
    incr count [expr {[dict exists $second_stage [[lindex $unit 0] getName]] ? 2 : 1}]
    incr start
  }
  incr done $count

  set top [lindex $slab 0 2]
  set keyed {}
  foreach unit $slab {
    lassign $unit inst x y
    set row [expr {int(($top - $y) / $band)}]
    set key [expr {$row % 2 ? $x : -$x}]
    lappend keyed [list $inst $row $key]
  }
  set chain_flops {}
  foreach unit [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    set inst [lindex $unit 0]
    lappend chain_flops $inst
    if {[dict exists $second_stage [$inst getName]]} {
      lappend chain_flops [dict get $second_stage [$inst getName]]
    }
  }

  # A spare flop at the end of a chain is a port register (its Q reaches
  # scan_out through a buffer in every mode), and one in the corner beyond
  # the south macro arrived 0.548 ns after the mean clock arrival. The last
  # plain flop takes the end instead, and the first one the start.
  set plain {}
  foreach inst $chain_flops {
    set name [$inst getName]
    if {![string match spare_* $name] && ![dict exists $second_stage $name] && $name ni $followers} {
      lappend plain $inst
    }
  }
  if {[llength $plain]} {
    set last [lindex $plain end]
    set first [lindex $plain 0]
    set chain_flops [lsearch -all -inline -not -exact $chain_flops $last]
    lappend chain_flops $last
    set chain_flops [linsert [lsearch -all -inline -not -exact $chain_flops $first] 0 $first]
  }
  lappend order $chain_flops
}

# Connections
# scan_out comes from a tie cell through a port buffer in the netlist. The
# buffer is kept as the port's driver and its input moves to the last flop.
set chain 0
foreach chain_flops $order {
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $chain_flops {
    [$inst findITerm SCD] connect $source
    set source [[$inst findITerm Q] getNet]
  }

  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [[$port_net getFirstOutput] getInst]
  set input [$driver findITerm A]
  if {$input eq "NULL"} {
    error "scan_stitch: scan_out\[$chain\] has no port buffer"
  }
  set tie_net [$input getNet]
  $input disconnect
  $input connect $source
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    set outputs 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr outputs
      }
    }
    if {$outputs == 1} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tie_net
  }

  puts "scan_stitch: chain $chain, [llength $chain_flops] flops"
  incr chain
}
