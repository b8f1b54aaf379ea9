# Design checks of the placed flow

set failures 0
proc fail { message } {
  global failures
  incr failures
  puts "FAIL: $message"
}

foreach name {LIB_FILES ODB_FILE SDC_FILE LOG_DIR} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL: $name is not given"
    exit 1
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
puts "Checking [file tail $::env(ODB_FILE)]"

# Constraints that match nothing, as the flow logged them when it first read the SDC
set log_file [file join $::env(LOG_DIR) 1_synth.log]
if { ![file readable $log_file] } {
  puts "FAIL: cannot read $log_file"
  exit 1
}
set file [open $log_file]
set unmatched 0
set sdc_read 0
while { [gets $file line] >= 0 } {
  if { [string match "read_sdc *" $line] } {
    set sdc_read 1
  }
  if { [regexp {WARNING STA-\d+\].*(not found|does nothing|matches nothing)} $line] } {
    puts "  $line"
    incr unmatched
  }
}
close $file
if { !$sdc_read } {
  fail "$log_file shows no read of the constraints"
} elseif { $unmatched > 0 } {
  fail "$unmatched constraints match nothing"
} else {
  puts "pass: every constraint matches an object"
}

# Return 1 when a tie cell drives the net of a pin, whose value is then constant
proc tied { pin } {
  set block [ord::get_db_block]
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if { $net == "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match "CORE_TIE*" [[[$iterm getInst] getMaster] getType]] } {
      return 1
    }
  }
  return 0
}

# Unconstrained endpoints: register and macro data pins and outputs without a timed path
set unconstrained [list]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  if { [get_property $pin slack_max] > 1e29 && ![tied $pin] } {
    lappend unconstrained [get_full_name $pin]
  }
}
if { [llength $unconstrained] > 0 } {
  fail "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
} else {
  puts "pass: every endpoint is constrained"
}

# Macros: placed, fixed, on the manufacturing grid, inside the core and apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [list]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if { ![$inst isFixed] } {
    fail "macro $name is not fixed"
  }
  if { $grid > 0 && ($x % $grid != 0 || $y % $grid != 0) } {
    fail "macro $name is off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name reaches outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
           && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "pass: [llength $macros] macros checked for a legal place"

# Supplies: every supply pin on its net, and each net's grid joined up
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      if { $loose < 5 } {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
      incr loose
    }
  }
}
if { $loose > 0 } {
  fail "$loose supply pins are on no net"
}
# Before detailed placement the cells do not sit on the rails yet, so only the grid itself is checked
set grid_check_options {}
if { [info exists ::env(CELLS_LEGAL)] && !$::env(CELLS_LEGAL) } {
  set grid_check_options -floorplanning
}
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type != "POWER" && $type != "GROUND" } {
    continue
  }
  if { [catch { check_power_grid -net [$net getName] {*}$grid_check_options } message] } {
    fail "supply net [$net getName] is not joined up: $message"
  } else {
    puts "pass: supply net [$net getName] is joined up"
  }
}

if { $failures > 0 } {
  puts "Design check: $failures failures"
  exit 1
}
puts "Design check: all passed"
