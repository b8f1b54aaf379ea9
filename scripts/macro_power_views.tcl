#!/usr/bin/env tclsh
# Macro views without internal power

# The kit's macro Liberty charges a placeholder energy on every clock edge. Power and drop
# analysis use the specification's macro estimates instead, so these run-time copies drop
# every internal_power group and keep all else, which the check at the end holds them to.

if {[llength $argv] != 2} {
    puts stderr "usage: macro_power_views.tcl KIT_LIBERTY OUT_LIBERTY"
    exit 2
}
lassign $argv source target

proc read_lines {path} {
    set channel [open $path r]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}

# Drop each internal_power group, counting braces to find its end
set kept {}
set dropped {}
set depth 0
foreach line [read_lines $source] {
    if {$depth > 0 || [regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
        lappend dropped $line
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        continue
    }
    lappend kept $line
}
if {$depth != 0} {
    puts stderr "macro_power_views: $source ends inside an internal_power group"
    exit 1
}

# Check that only internal power went: every dropped line belongs to a power group
set groups 0
foreach line $dropped {
    if {[regexp {^\s*internal_power} $line]} {
        incr groups
    } elseif {![regexp {^\s*(rise_power|fall_power|related_pin|when|index_1|values|\})} $line]} {
        puts stderr "macro_power_views: dropped a line that is not internal power: $line"
        exit 1
    }
}
if {$groups == 0} {
    puts stderr "macro_power_views: $source has no internal_power group"
    exit 1
}

file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts "macro_power_views: [file tail $target]: $groups internal_power groups, [llength $dropped] lines dropped"
