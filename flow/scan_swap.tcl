# Scan flop swap

source [file join [file dirname [info script]] repair_settings.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
lassign $::env(SCAN_FLOP_PREFIXES) plain_prefix scan_prefix

set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "Port $::env(SCAN_ENABLE_PORT) drives no net."
}

# Replace each plain flop by its scan twin under the same name, held in functional mode
# through SE; the twin has two more pins, which swapMaster refuses
set flops [list]
foreach inst [$block getInsts] {
  if { [string match "$plain_prefix*" [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
set swapped 0
foreach inst $flops {
  regsub "^$plain_prefix" [[$inst getMaster] getName] $scan_prefix scan_name
  set scan_master [$db findMaster $scan_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 902 "No scan twin $scan_name for [$inst getName]."
  }
  set inst_name [$inst getName]
  set connections [list]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops swapped to scan flops"

# Let scan_en open every clock gate that synthesis tied off, so that shift reaches every flop
set gates [list]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(CLOCK_GATE_CELL) } {
    lappend gates $inst
  }
}
set opened 0
foreach inst $gates {
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if { $net == $scan_enable } {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
  if { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set tie [[lindex [$net getITerms] 0] getInst]
    if { [string match "CORE_TIE*" [[$tie getMaster] getType]] } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}
puts "Scan swap: $opened clock gates now opened by $::env(SCAN_ENABLE_PORT)"

# Flops left without a twin would break the chains
set plain [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] && ![$master isBlock] && ![string match "$scan_prefix*" [$master getName]] && [$master getName] != $::env(CLOCK_GATE_CELL) } {
    lappend plain [$inst getName]
  }
}
if { [llength $plain] > 0 } {
  utl::error FLW 903 "Flops without a scan twin: [lrange $plain 0 9]"
}

# The threshold voltage of the clock gates that the configuration names, in the same stage
source [file join [file dirname [info script]] gate_vt.tcl]
