# Threshold voltage of chosen clock gates, after the floorplan and ahead of every repair
#
# The tree builder clocks a gate early by the latency of the branch behind it, so that its
# flip-flops meet the rest of the tree, and the gate's enable then has a cycle less that lead and
# the gate's setup time. Where the configuration names gates (CLOCK_GATE_FAST_PATTERN) and a faster
# cell of the same footprint (CLOCK_GATE_FAST_MASTER), those gates take it: a shorter branch behind
# them and a shorter setup time. Nothing changes where the pattern is empty

if { [info exists ::env(CLOCK_GATE_FAST_PATTERN)] && $::env(CLOCK_GATE_FAST_PATTERN) ne "" } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_GATE_FAST_MASTER)]
  if { $master == "NULL" } {
    utl::error FLW 931 "No cell $::env(CLOCK_GATE_FAST_MASTER) for the fast clock gates."
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if { [string match $::env(CLOCK_GATE_FAST_PATTERN) [$inst getName]] } {
      set old [$inst getMaster]
      if { ![string match "ICG*" [$old getName]] || [$old getWidth] != [$master getWidth] } {
        utl::error FLW 932 "[$inst getName] is a [$old getName], not a clock gate of the footprint of [$master getName]."
      }
      $inst swapMaster $master
      incr swapped
    }
  }
  if { $swapped == 0 } {
    utl::error FLW 933 "No clock gate matches $::env(CLOCK_GATE_FAST_PATTERN)."
  }
  puts "Clock gates: $swapped gates matching $::env(CLOCK_GATE_FAST_PATTERN) take $::env(CLOCK_GATE_FAST_MASTER)"
}
