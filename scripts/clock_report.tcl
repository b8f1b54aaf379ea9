# Clock insertion delay and skew

# Limits by domain, in ps: insertion delay, skew
set limits [dict create clk {350 80} clk_axi {420 80}]

set failures 0
proc fail { message } {
  global failures
  incr failures
  puts "FAIL: $message"
}

# Read one corner's libraries, the layout and its constraints
foreach name {CORNER LIB_FILES ODB_FILE SDC_FILE PLATFORM_DIR} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL: $name is not given"
    exit 1
  }
}
foreach file [concat $::env(LIB_FILES) $::env(ODB_FILE) $::env(SDC_FILE)] {
  if { ![file readable $file] } {
    puts "FAIL: cannot read $file"
    exit 1
  }
}
set corner $::env(CORNER)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
puts "Clock report of [file tail $::env(ODB_FILE)] at $corner"

# Take parasitics from a SPEF, from extraction of a routed layout, or from estimates of a placed one
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) != "" } {
  read_spef $::env(SPEF_FILE)
  puts "  parasitics from [file tail $::env(SPEF_FILE)]"
} else {
  set routed 0
  foreach net [$block getNets] {
    if { [$net getWire] != "NULL" } {
      set routed 1
      break
    }
  }
  if { $routed } {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    puts "  parasitics extracted from the routes"
  } else {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
    puts "  parasitics estimated from the placement"
  }
}

# Collect register and macro clock pins by the clock that reaches them
set sinks [dict create]
foreach clock [all_clocks] {
  dict set sinks [get_name $clock] [list]
}
# Clock gates are nodes of the tree, not sinks
set macro_pins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { (![$master isSequential] && ![$master isBlock]) || [$inst findITerm GCLK] != "NULL" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if { [llength $pin] == 0 } {
      continue
    }
    # Take every clock pin of a macro, read clocks too, which have no timing check
    if { [$master isBlock] ? ![get_property $pin is_clock] : ![get_property $pin is_register_clock] } {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict lappend sinks [get_name $clock] $pin
      if { [$master isBlock] } {
        dict incr macro_pins [get_name $clock]
      }
    }
  }
}

# Report the latest and earliest arrival at the sinks of each domain
set lines [list [format "%-4s %-8s %7s %10s %10s %8s" corner clock sinks "insert ps" "early ps" "skew ps"]]
foreach clock [dict keys $sinks] {
  set pins [dict get $sinks $clock]
  if { ![get_property [get_clocks $clock] is_propagated] } {
    fail "clock $clock is not propagated, so it has no tree to measure"
    continue
  }
  if { [llength $pins] == 0 } {
    fail "clock $clock reaches no register or macro"
    continue
  }
  set latest -1e30
  set earliest 1e30
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival > $latest } {
      set latest $arrival
    }
    if { $arrival < $earliest } {
      set earliest $arrival
    }
  }
  set skew [expr {$latest - $earliest}]
  set macro_count [expr {[dict exists $macro_pins $clock] ? [dict get $macro_pins $clock] : 0}]
  lappend lines [format "%-4s %-8s %7d %10.1f %10.1f %8.1f" $corner $clock [llength $pins] $latest $earliest $skew]
  puts [format "  %s: %d sinks (%d macro pins), insertion %.1f ps, earliest %.1f ps, skew %.1f ps" \
    $clock [llength $pins] $macro_count $latest $earliest $skew]
  if { [dict exists $limits $clock] } {
    lassign [dict get $limits $clock] insertion_limit skew_limit
    if { $latest > $insertion_limit } {
      fail [format "%s insertion %.1f ps at %s, limit %d ps" $clock $latest $corner $insertion_limit]
    }
    if { $skew > $skew_limit } {
      fail [format "%s skew %.1f ps at %s, limit %d ps" $clock $skew $corner $skew_limit]
    }
  }
}
foreach clock [dict keys $limits] {
  if { ![dict exists $sinks $clock] } {
    fail "no clock $clock in [file tail $::env(SDC_FILE)]"
  }
}

# Append to the report, with the heading only in a new file
if { [info exists ::env(REPORT_FILE)] } {
  if { [file exists $::env(REPORT_FILE)] && [file size $::env(REPORT_FILE)] > 0 } {
    set lines [lrange $lines 1 end]
  }
  set file [open $::env(REPORT_FILE) a]
  puts $file [join $lines "\n"]
  close $file
}
if { $failures > 0 } {
  puts "Clock report at $corner: $failures failures"
  exit 1
}
puts "Clock report at $corner: all passed"
