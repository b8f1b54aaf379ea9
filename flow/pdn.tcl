# Power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1, vertical straps on M7, which carry the block pins. M6 gets no straps over
# the rows, because a strap there cuts the rails beneath it off from M7 (the via stack cannot pass it)
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_STRAP_PITCH) \
  -offset [expr {$::env(PDN_STRAP_PITCH) / 4}] -snap_to_grid

# Stack vias from the rails to M7; V6 cuts stand 78 nm apart, as the cut spacing rule asks
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch {0.078 0.078}

# Macro grid: M7 straps reach the macros' M4 supply pins through stacked vias
set macro_cells [list $::env(SCOREBOARD_MACRO) $::env(PENDING_MACRO)]
define_pdn_grid -macro -name macros -cells $macro_cells -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid macros -layers {M4 M7} -cut_pitch {0.078 0.078}
