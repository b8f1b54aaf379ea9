# Extraction rules that also lost an M7 table

# Drop the table of M7 over M6
set path $platform/rcx_patterns.rules
set kept {}
set inside 0
foreach line [lines_of $path] {
    if {[regexp {^Metal } $line]} {
        set inside [expr {$line eq "Metal 7 OVER 6"}]
    }
    if {!$inside} {
        lappend kept $line
    }
}
set channel [open $path w]
puts $channel [join $kept "\n"]
close $channel
