# Derived LEF that also lost M7

# Cut the M7 layer block out of the derived LEF
set path $platform/lef/asap7_tech_1x_201209.lef
set kept {}
set inside 0
foreach line [lines_of $path] {
    if {[regexp {^LAYER M7\s*$} $line]} {
        set inside 1
    }
    if {!$inside} {
        lappend kept $line
    }
    if {$inside && [regexp {^END M7\s*$} $line]} {
        set inside 0
    }
}
set channel [open $path w]
puts $channel [join $kept "\n"]
close $channel
