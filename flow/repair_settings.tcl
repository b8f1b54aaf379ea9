# Repair settings of the speed grade, where the configuration gives them. Sourced by each stage's
# hook ahead of its own steps, since every stage runs in a session of its own
if {[info exists ::env(REPAIR_OPT_CONFIG)] && $::env(REPAIR_OPT_CONFIG) ne ""} {
  set_opt_config {*}$::env(REPAIR_OPT_CONFIG)
  puts "Repair settings: set_opt_config $::env(REPAIR_OPT_CONFIG)"
}
