# Netlists and abstract of one routed level

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_DB)

# Fill and tap cells hold no logic, so the netlists leave them out
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(fill|tapvpwrvgnd)_} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/${level}_power.v

if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
puts "layout: netlists of $level written to $out"
