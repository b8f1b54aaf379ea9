# Derived LEF that kept V7

# Put the kit's V7 block back after M7
set block {}
set inside 0
foreach line [lines_of $kit/lef/asap7_tech_1x_201209.lef] {
    if {[regexp {^LAYER V7\s*$} $line]} {
        set inside 1
    }
    if {$inside} {
        lappend block $line
    }
    if {$inside && [regexp {^END V7\s*$} $line]} {
        break
    }
}
set path $platform/lef/asap7_tech_1x_201209.lef
set kept {}
foreach line [lines_of $path] {
    lappend kept $line
    if {[regexp {^END M7\s*$} $line]} {
        lappend kept "" {*}$block
    }
}
set channel [open $path w]
puts $channel [join $kept "\n"]
close $channel
