# Bad input for the chain check: a spare flop stitched into the chain of its nearest scan flop
set spare ""
foreach inst [$block getInsts] {
  if { [string match "spare_*" [$inst getName]] && [$inst findITerm SI] != "NULL" } {
    set spare $inst
    break
  }
}
if { $spare eq "" } {
  error "no spare flop in this layout"
}

# Find the nearest scan flop outside the spares
lassign [$spare getLocation] x y
set nearest ""
set best -1
foreach inst [$block getInsts] {
  if { [string match "spare_*" [$inst getName]] || [$inst findITerm SI] == "NULL" } {
    continue
  }
  lassign [$inst getLocation] ix iy
  set distance [expr {abs($ix - $x) + abs($iy - $y)}]
  if { $best < 0 || $distance < $best } {
    set nearest $inst
    set best $distance
  }
}

# Put the spare ahead of it: the chain's net into the spare's SI, the spare's QN into its SI
set chain_net [[$nearest findITerm SI] getNet]
set link [odb::dbNet_create $block "[$spare getName]_chained"]
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $chain_net
[$spare findITerm QN] connect $link
[$nearest findITerm SI] disconnect
[$nearest findITerm SI] connect $link
puts "Case: [$spare getName] put into the chain ahead of [$nearest getName]"
