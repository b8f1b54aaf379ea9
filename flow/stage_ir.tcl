# Static drop of a stage's database

# Runs after stage_power.tcl in the same session, so the cells draw the power of the workload's dump.
# The layers take the kit's resistances from the platform's RC set-up (per micron at the minimum
# width there, per square here), the macros the specification's estimates plus the power that the
# workload draws at their pins, and each net is fed at the feed points of the bump plan
foreach name {STAGE_IR_DIR POWER_SOURCES MACRO_ESTIMATES MACRO_PIN_POWER} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "Stage drop: FAIL, $name is not given"
    exit 1
  }
}
set out $::env(STAGE_IR_DIR)
file mkdir $out
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Set the kit's resistances
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set layers 0
while { [gets $rc line] >= 0 } {
  if { [regexp {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name ohms] } {
    set layer [$tech findLayer $name]
    if { $layer eq "NULL" } {
      continue
    }
    $layer setResistance [expr {$ohms * 1000.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
    incr layers
  } elseif { [regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name ohms] } {
    set layer [$tech findLayer $name]
    if { $layer eq "NULL" } {
      continue
    }
    $layer setResistance [expr {$ohms * 1000.0}]
    incr layers
  }
}
close $rc
if { $layers < 13 } {
  puts "Stage drop: FAIL, only $layers layer resistances in $::env(PLATFORM_DIR)/setRC.tcl"
  exit 1
}

# Give each macro its estimate
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $::env(MACRO_ESTIMATES) $master] } {
    set watts [expr {([dict get $::env(MACRO_ESTIMATES) $master] + $::env(MACRO_PIN_POWER)) * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    incr macros
  }
}
puts "Stage drop: $macros macros at their estimates plus $::env(MACRO_PIN_POWER) mW of pin power"

# Write each net's feed points as sources and solve
set voltage 0.7
foreach net_name {VDD VSS} volts [list $voltage 0.0] {
  set points [list]
  set sources [open $::env(POWER_SOURCES)]
  while { [gets $sources line] >= 0 } {
    if { [regexp "^sources\\.$net_name\\s*=\\s*(.*)$" $line -> list] } {
      foreach {- x y} [regexp -all -inline {\[\"M7\", ([0-9.]+), ([0-9.]+)\]} $list] {
        lappend points [format "%s, %s, 0.5, %s" $x $y $volts]
      }
    }
  }
  close $sources
  if { [llength $points] == 0 } {
    puts "Stage drop: FAIL, no feed points of $net_name in $::env(POWER_SOURCES)"
    exit 1
  }
  set vsrc [open $out/$net_name.vsrc w]
  puts $vsrc [join $points "\n"]
  close $vsrc
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc -voltage_file $out/$net_name.voltage.csv \
    -enable_em -em_outfile $out/$net_name.current.csv
  puts "Stage drop: $net_name fed at [llength $points] points"
}
