# Cells on each signal pin of the routed controller, for its LEF's antenna values
#
# Writes one line per cell pin that shares a net with a controller pin:
# port, port direction, cell master, cell pin. flow/smem/bank_lef.py reads it.

read_db $::env(TOP_BANK_ODB)

set block [ord::get_db_block]
set out [open $::env(TOP_BANK_PINS) w]
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "pin [$bterm getName] has no net"
    }
    incr ports
    set cells 0
    foreach iterm [$net getITerms] {
        puts $out [join [list [$bterm getName] [$bterm getIoType] \
            [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]] "\t"]
        incr cells
    }
    if {!$cells} {
        error "pin [$bterm getName] reaches no cell"
    }
}
close $out
puts "bank_pins: $ports signal pins written to $::env(TOP_BANK_PINS)"
