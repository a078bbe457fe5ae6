# Power grid: met1 rails, met4 straps, met5 straps that are also the block's supply pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND
define_pdn_grid -name core -voltage_domains CORE -pins met5

add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.4 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Straps
# The macro rings are closed in by the macro's own met3 and met4 obstructions
# and can only be reached from met5. In R0 and MX each ring has a met4 stripe
# of each supply running north to south along both short faces, so every met5
# strap that crosses a macro lands on all four. The met5 straps are pairs of
# 1.6 um straps, 1.8 um apart, every 54.4 um from the north edge of the core,
# whatever the macros' places, so that the block's supply pins, which the top
# continues, stay where they are. pdngen drops the second of two close straps
# given one at a time, so every pair goes in as one stripe with its spacing.
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set ring 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape layer box
        if {[$layer getName] eq "met4" && [odb::Rect_dy $box] > [odb::Rect_dx $box]} {
          incr ring
        }
      }
    }
    if {$ring != 4} {
      error "pdn: [$inst getName] has $ring met4 ring stripes running north to south, expected 4"
    }
  }
}

set strap_width 1.6
set strap_spacing 1.8
set pair_pitch 54.4
set pair_height [expr {2 * $strap_width + $strap_spacing}]

set pairs {}
for {set center [expr {$core_y1 - $pair_pitch / 2.0}]} {$center - $pair_height / 2.0 > $core_y0} {set center [expr {$center - $pair_pitch}]} {
  lappend pairs [list GROUND [expr {$center - $pair_height / 2.0}] [expr {$center + $pair_height / 2.0}] \
    $strap_width $strap_spacing]
}

foreach pair [lsort -real -index 1 $pairs] {
  lassign $pair type low high pair_width pair_spacing
  add_pdn_stripe -grid core -layer met5 -starts_with $type -width $pair_width -spacing $pair_spacing \
    -offset [expr {$low + $pair_width / 2.0 - $core_y0}] -pitch [expr {$core_y1 - $core_y0}] -extend_to_boundary
}
puts "pdn: [llength $pairs] met5 strap pairs"

# Macro connections, via4 only
define_pdn_grid -name sram -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

check_power_grid -net VPWR
check_power_grid -net VGND
