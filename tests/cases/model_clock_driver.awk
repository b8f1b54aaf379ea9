# Timing model with the clock driver in every arc

# Add 25 ps to every table entry, as a model written with a driving cell on the clock port has it
/values[ \t]*\(/ { inside = 1 }
inside {
  out = ""
  rest = $0
  while (match(rest, /-?[0-9]*\.?[0-9]+([eE][-+]?[0-9]+)?/)) {
    out = out substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) + 25)
    rest = substr(rest, RSTART + RLENGTH)
  }
  $0 = out rest
  if (index($0, ")")) inside = 0
}
{ print }
