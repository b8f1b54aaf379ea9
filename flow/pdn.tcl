# Power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the row height and which rail of the first row is VDD
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set first_vdd_rail 1
foreach row [$block getRows] {
  if { [[$row getBBox] yMin] == [$core yMin] } {
    if { [$row getOrient] == "R0" || [$row getOrient] == "MY" } {
      set first_vdd_rail 1
    } else {
      set first_vdd_rail 0
    }
  }
}

# Core grid: M1 followpins, horizontal M6 straps and vertical M7 straps, which carry the block pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins

# Lay each M6 strap centred on a rail of its own net. A strap of the other net over a rail would
# cut that rail's via stack to M7, so VDD and VSS straps stand an odd number of rails apart
set m6_width $::env(PDN_M6_STRAP_WIDTH)
set m6_pitch $::env(PDN_M6_STRAP_PITCH)
set rails_apart [expr {int(round($m6_pitch / 2 / $row_height))}]
if { $rails_apart % 2 == 0 || abs($rails_apart * $row_height * 2 - $m6_pitch) > 1e-6 } {
  utl::error FLW 931 "PDN_M6_STRAP_PITCH $m6_pitch is not twice an odd number of rows."
}
set vdd_rail [expr {$first_vdd_rail + 2 * $::env(PDN_M6_FIRST_RAIL_PAIR)}]
set vss_rail [expr {$vdd_rail + $rails_apart}]
set m6_offset [expr {$vdd_rail * $row_height}]
set m6_spacing [expr {$rails_apart * $row_height - $m6_width}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset \
  -spacing $m6_spacing -starts_with POWER
puts [format "Power grid: M6 straps %.3f um wide, VDD on rail %d and VSS on rail %d of every %.2f um" \
  $m6_width $vdd_rail $vss_rail $m6_pitch]

add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_STRAP_WIDTH) -pitch $::env(PDN_M7_STRAP_PITCH) \
  -offset [expr {$::env(PDN_M7_STRAP_PITCH) / 4}] -snap_to_grid

# Stack vias from the rails to M7, and join M6 to M7; V6 cuts stand 78 nm apart, as the cut spacing rule asks
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Join each rail to the M6 strap above it by a single cut, which keeps the grid builder from
# counting the rail as cut off. Left free, it fills the whole overlap with one via array whose
# M2 to M5 bars would wall off the vertical tracks. The real stacks come after the grid is built
add_pdn_connect -grid core -layers {M1 M6} -max_columns 1 -max_rows 1

# Macro grid: M7 straps reach the macros' M4 supply pins through stacked vias
set macro_cells [list $::env(SCOREBOARD_MACRO) $::env(PENDING_MACRO)]
define_pdn_grid -macro -name macros -cells $macro_cells -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid macros -layers {M4 M7} -cut_pitch {0.078 0.078}
