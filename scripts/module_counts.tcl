#!/usr/bin/env tclsh
# Cell count by module instance

# Read the netlist of a trial synthesis that kept every module
if {[llength $argv] < 1} {
  puts stderr "usage: module_counts.tcl NETLIST \[DEPTH\]"
  exit 2
}
set netlist [lindex $argv 0]
set depth [expr {[llength $argv] > 1 ? [lindex $argv 1] : 2}]
set handle [open $netlist]
set text [read $handle]
close $handle

# Collect each module's instances as master and name
set modules {}
set current ""
foreach line [split $text "\n"] {
  if {[regexp {^module\s+(\S+?)\s*\(} $line -> name]} {
    set current $name
    lappend modules $name
    set instances($current) {}
  } elseif {[regexp {^endmodule} $line]} {
    set current ""
  } elseif {$current ne "" && [regexp {^\s+(\S+)\s+(\S+)\s*\($} $line -> master instance]} {
    lappend instances($current) $master $instance
  }
}
if {[lsearch -exact $modules fmu] < 0} {
  puts stderr "module_counts: no module fmu in $netlist"
  exit 1
}

# Count leaf cells below a module, macros apart
proc leaf_count {module} {
  global instances count_cache
  if {[info exists count_cache($module)]} {
    return $count_cache($module)
  }
  set cells 0
  set macros 0
  foreach {master instance} $instances($module) {
    if {[info exists instances($master)]} {
      lassign [leaf_count $master] below_cells below_macros
      incr cells $below_cells
      incr macros $below_macros
    } elseif {[string match fake* $master]} {
      incr macros
    } else {
      incr cells
    }
  }
  set count_cache($module) [list $cells $macros]
  return $count_cache($module)
}

# Print each instance to the depth asked, with its own cells apart
proc report {module path level} {
  global instances depth
  set own 0
  foreach {master instance} $instances($module) {
    if {![info exists instances($master)] && ![string match fake* $master]} {
      incr own
    }
  }
  lassign [leaf_count $module] cells macros
  puts [format "%-40s %-28s %8d %8d" $path [regsub {(__[0-9a-f]+|\$[0-9]+)$} $module ""] $cells $own]
  if {$level >= $depth} {
    return
  }
  foreach {master instance} $instances($module) {
    if {[info exists instances($master)]} {
      report $master "$path/[string trimleft $instance \\]" [expr {$level + 1}]
    }
  }
}

puts [format "%-40s %-28s %8s %8s" instance module cells own]
report fmu fmu 0
lassign [leaf_count fmu] cells macros
puts "module_counts: $cells cells and $macros macros in $netlist"
