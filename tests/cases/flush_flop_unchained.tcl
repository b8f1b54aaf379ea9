# Bad input for the chain check: the flush's waiting flop left out of its chain
set flop [$block findInst {u_pipe.u_slot_table.flush_waiting$_SDFF_PP0_}]
if { $flop eq "NULL" } {
  error "no flush flop in this layout"
}
set scan_in [[$flop findITerm SI] getNet]
set scan_out [[$flop findITerm QN] getNet]

# Give the next flop the waiting flop's scan input, and leave the waiting flop's own open
foreach iterm [$scan_out getITerms] {
  if { [[$iterm getMTerm] getName] eq "SI" } {
    $iterm disconnect
    $iterm connect $scan_in
  }
}
[$flop findITerm SI] disconnect
