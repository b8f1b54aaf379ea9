# Timing model against the block

foreach name {CORNER LIB_FILES ODB_FILE SPEF_FILE SDC_FILE MODEL_FILE INTERFACES CLOCK_PORT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "Compare: FAIL, $name is not given"
    exit 1
  }
}
set corner $::env(CORNER)
set clock_port $::env(CLOCK_PORT)

# Allow 1% of the block's figure or 0.5 ps, whichever is larger
set tolerance_share 0.01
set tolerance_floor 0.5

# Find a group's body from the brace after an index
proc group_body {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  set length [string length $text]
  for { set index $open } { $index < $length } { incr index } {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if { $depth == 0 } {
          return [string range $text [expr { $open + 1 }] [expr { $index - 1 }]]
        }
      }
    }
  }
  error "unclosed group at $start"
}

proc numbers {text} {
  return [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text]
}

# Read the model's table templates
set channel [open $::env(MODEL_FILE) r]
set model [read $channel]
close $channel
if { ![regexp {time_unit\s*:\s*"1ps"} $model] } {
  puts "Compare: FAIL, [file tail $::env(MODEL_FILE)] is not in ps"
  exit 1
}
set templates {}
foreach {match name} [regexp -all -inline -indices {lu_table_template\s*\(\s*(\w+)\s*\)} $model] {
  set template_name [string range $model {*}$name]
  set body [group_body $model [lindex $match 1]]
  set axes {}
  foreach axis {1 2} {
    if { [regexp "variable_$axis\\s*:\\s*(\\w+)" $body -> variable] } {
      regexp "index_$axis\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> index
      lappend axes $variable [numbers $index]
    }
  }
  dict set templates $template_name $axes
}

# Interpolate a table, straight beyond its ends as the timer does
proc axis_point {index value} {
  set count [llength $index]
  if { $count == 1 } {
    return [list 0 0 0.0]
  }
  set low 0
  while { $low < $count - 2 && $value > [lindex $index [expr { $low + 1 }]] } {
    incr low
  }
  set x0 [lindex $index $low]
  set x1 [lindex $index [expr { $low + 1 }]]
  return [list $low [expr { $low + 1 }] [expr { ($value - $x0) / ($x1 - $x0) }]]
}

proc table_value {table point} {
  global templates
  lassign $table template_name rows inline
  set axes [expr { [dict exists $templates $template_name] ? [dict get $templates $template_name] : {} }]
  foreach {axis index} $inline {
    set position [expr { 2 * $axis - 1 }]
    set axes [lreplace $axes $position $position $index]
  }
  if { [llength $axes] == 0 } {
    return [lindex $rows 0 0]
  }
  lassign [axis_point [lindex $axes 1] [dict get $point [lindex $axes 0]]] row0 row1 row_share
  if { [llength $axes] == 2 } {
    set v0 [lindex $rows 0 $row0]
    set v1 [lindex $rows 0 $row1]
    return [expr { $v0 + $row_share * ($v1 - $v0) }]
  }
  lassign [axis_point [lindex $axes 3] [dict get $point [lindex $axes 2]]] column0 column1 column_share
  set result {}
  foreach row [list $row0 $row1] {
    set v0 [lindex $rows $row $column0]
    set v1 [lindex $rows $row $column1]
    lappend result [expr { $v0 + $column_share * ($v1 - $v0) }]
  }
  return [expr { [lindex $result 0] + $row_share * ([lindex $result 1] - [lindex $result 0]) }]
}

# Collect a pin's arcs from the clock: {type early tables capacitance}
proc pin_arcs {pin} {
  global model clock_port
  set start -1
  foreach form [list "pin(\"$pin\")" "pin($pin)"] {
    set start [string first $form $model]
    if { $start >= 0 } {
      break
    }
  }
  if { $start < 0 } {
    error "the model has no pin $pin"
  }
  set body [group_body $model $start]
  set capacitance 0.0
  regexp {\n\s*capacitance\s*:\s*([-0-9.eE+]+)} $body -> capacitance
  set arcs {}
  set at 0
  while { [set at [string first "timing()" $body $at]] >= 0 } {
    set timing [group_body $body $at]
    incr at [string length $timing]
    if { ![regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $timing -> related] || $related != $clock_port } {
      continue
    }
    regexp {timing_type\s*:\s*(\w+)} $timing -> type
    set early [regexp {sdf_cond\s*:} $timing]
    set tables {}
    foreach {match kind template_name} [regexp -all -inline -indices \
        {(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\s*(\w+)\s*\)} $timing] {
      set table_body [group_body $timing [lindex $match 1]]
      set inline {}
      foreach axis {1 2} {
        if { [regexp "index_$axis\\s*\\(\\s*\"(\[^\"\]*)\"" $table_body -> index] } {
          lappend inline $axis [numbers $index]
        }
      }
      regexp {values\s*\((.*)\)} $table_body -> values_text
      set rows {}
      foreach {quoted row} [regexp -all -inline {"([^"]*)"} $values_text] {
        lappend rows [numbers $row]
      }
      lappend tables [string range $timing {*}$kind] \
        [list [string range $timing {*}$template_name] $rows $inline]
    }
    lappend arcs [list $type $early $tables]
  }
  return [list $arcs $capacitance]
}

# Give the model's figure of one kind at a pin
proc model_figure {pin kind load derate} {
  lassign [pin_arcs $pin] arcs capacitance
  set found {}
  foreach arc $arcs {
    lassign $arc type early tables
    switch $kind {
      setup { set wanted [expr { $type == "setup_rising" }] }
      hold { set wanted [expr { $type == "hold_rising" }] }
      late { set wanted [expr { $type == "rising_edge" && !$early }] }
      early { set wanted [expr { $type == "rising_edge" && $early }] }
    }
    if { !$wanted } {
      continue
    }
    foreach {table_kind table} $tables {
      if { $kind in {setup hold} } {
        set point {related_pin_transition 0 constrained_pin_transition 0}
      } elseif { $table_kind in {cell_rise cell_fall} } {
        set point [list input_net_transition 0 total_output_net_capacitance [expr { $load + $capacitance }]]
      } else {
        continue
      }
      lappend found [table_value $table $point]
    }
  }
  if { ![llength $found] } {
    error "the model has no $kind arc from $::clock_port to $pin"
  }
  if { $kind == "early" } {
    return [expr { $derate * [tcl::mathfunc::min {*}$found] }]
  }
  if { $kind == "late" } {
    return [expr { $derate * [tcl::mathfunc::max {*}$found] }]
  }
  return [tcl::mathfunc::max {*}$found]
}

# Read the derates and output loads of the constraints. Delay arcs of the model carry no derate,
# which the chip applies to them as to every cell, while its checks already hold it
set channel [open $::env(SDC_FILE) r]
set derates {early 1.0 late 1.0}
set loads {}
while { [gets $channel line] >= 0 } {
  if { [regexp {^set_timing_derate\s} $line] && ![regexp {\[get_} $line] && ![regexp {cell_check|net_delay} $line] } {
    regexp {\-(early|late)\s+([0-9.]+)} $line -> side value
    dict set derates $side $value
  }
  if { [regexp {^set_load\s+(?:-[a-z_]+\s+)*([0-9.]+)\s+\[get_ports\s+(?:\{([^\}]*)\}|(\S+)\])} $line -> load braced plain] } {
    set names [expr { $braced != "" ? $braced : $plain }]
    foreach name $names {
      dict set loads $name $load
    }
  }
}
close $channel
puts "Compare: $corner, derates early [dict get $derates early] and late [dict get $derates late] on the model's delay arcs"

# Time the block: database, this corner's parasitics and the constraints
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# Read one path's figure from its report. Clock uncertainty is left out, as in the model
proc block_figure {kind ports} {
  if { $kind in {setup hold} } {
    set options [list -from $ports]
  } else {
    set options [list -to $ports]
  }
  set side [expr { $kind in {setup late} ? "max" : "min" }]
  with_output_to_variable report [list report_checks {*}$options -path_delay $side -format full_clock_expanded]
  set paths {}
  foreach line [split $report "\n"] {
    if { [regexp {^Startpoint:} $line] } {
      lappend paths [dict create pin "" edges {} external "" arrival "" required "" uncertainty 0.0 slack ""]
    }
    if { ![llength $paths] } {
      continue
    }
    set path [lindex $paths end]
    if { [regexp {^Startpoint:\s+(\S+)\s+\(input port} $line -> pin] } {
      dict set path pin $pin
    }
    if { [regexp {^Endpoint:\s+(\S+)\s+\(output port} $line -> pin] } {
      dict set path pin $pin
    }
    if { [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time] } {
      dict lappend path edges $time
    }
    if { [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+input external delay} $line -> time] } {
      dict set path external $time
    }
    foreach {key pattern} {arrival {data arrival time} required {data required time} slack {slack \(}} {
      if { [dict get $path $key] == "" && [regexp "^\\s*(-?\[0-9.\]+)\\s+$pattern" $line -> time] } {
        dict set path $key $time
      }
    }
    if { [regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $line -> time] } {
      dict set path uncertainty $time
    }
    lset paths end $path
  }

  # Take the path with the least slack, from any clock
  set worst {}
  foreach path $paths {
    if { [dict get $path pin] == "" || [dict get $path slack] == "" || [dict get $path arrival] == ""
        || [dict get $path required] == "" || [llength [dict get $path edges]] < 2 } {
      continue
    }
    if { $worst == {} || [dict get $path slack] < [dict get $worst slack] } {
      set worst $path
    }
  }
  if { $worst == {} } {
    error "no $kind path at [llength $ports] ports"
  }
  dict with worst {
    lassign $edges launch capture
    switch $kind {
      setup {
        if { $external == "" } { error "no input delay on $pin" }
        set figure [expr { ($arrival - $external) - ($required - $uncertainty - $capture) }]
      }
      hold {
        if { $external == "" } { error "no input delay on $pin" }
        set figure [expr { ($required - $uncertainty - $capture) - ($arrival - $external) }]
      }
      default {
        set figure [expr { $arrival - $launch }]
      }
    }
  }
  return [list $pin $figure]
}

# Compare the worst port of each interface
set names {setup setup hold hold late "clock to output, late" early "clock to output, early"}
set failures 0
set figures 0
foreach prefix $::env(INTERFACES) {
  set inputs {}
  set outputs {}
  foreach port [get_ports -quiet $prefix*] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if { $direction == "input" && $name != $clock_port } {
      lappend inputs $name
    } elseif { $direction == "output" } {
      lappend outputs $name
    }
  }
  if { ![llength $inputs] && ![llength $outputs] } {
    puts "Compare: FAIL, no port matches $prefix*"
    incr failures
    continue
  }
  foreach kind {setup hold late early} {
    set ports [expr { $kind in {setup hold} ? $inputs : $outputs }]
    if { ![llength $ports] } {
      continue
    }
    if { [catch {
      lassign [block_figure $kind [get_ports $ports]] pin block
      set load [expr { [dict exists $loads $pin] ? [dict get $loads $pin] : 0.0 }]
      set derate [dict get $derates [expr { $kind == "early" ? "early" : "late" }]]
      set figure [model_figure $pin $kind $load $derate]
    } message] } {
      puts "Compare: FAIL, $corner $prefix [dict get $names $kind]: $message"
      incr failures
      incr figures
      continue
    }
    set allowed [expr { max($tolerance_floor, $tolerance_share * abs($block)) }]
    set difference [expr { $figure - $block }]
    set verdict [expr { abs($difference) <= $allowed ? "pass" : "FAIL" }]
    puts [format "Compare: %s %-6s %-22s at %-16s block %8.2f ps, model %8.2f ps, difference %6.2f ps of %.2f allowed, %s" \
      $corner $prefix [dict get $names $kind] $pin $block $figure $difference $allowed $verdict]
    incr figures
    if { $verdict != "pass" } {
      incr failures
    }
  }
}

if { $failures } {
  puts "Compare: FAIL, $failures of $figures figures at $corner"
  exit 1
}
puts "Compare: pass, $figures figures at $corner within 1% or 0.5 ps"
