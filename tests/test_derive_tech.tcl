#!/usr/bin/env tclsh
# Seven-layer platform derivation test

# Usage: tclsh tests/test_derive_tech.tcl [--case tests/cases/NAME.tcl] [SCRATCH_DIR]
# A case damages the derived folder before the checks, which must then fail.

set root [file dirname [file dirname [file normalize [info script]]]]
set case ""
if {[lindex $argv 0] eq "--case"} {
    set case [file normalize [lindex $argv 1]]
    set argv [lrange $argv 2 end]
}
if {[llength $argv] > 1} {
    puts stderr "usage: tclsh test_derive_tech.tcl \[--case FILE\] \[SCRATCH_DIR\]"
    exit 2
}
if {[llength $argv]} {
    set platform [file normalize [lindex $argv 0]]
} elseif {$case ne ""} {
    set platform $root/build/platform/asap7_7m-case
} else {
    set platform $root/build/platform/asap7_7m-test
}
if {![info exists ::env(FLOW_HOME)]} {
    puts stderr "test_derive_tech: FLOW_HOME is not set"
    exit 1
}
set kit [file normalize $::env(FLOW_HOME)/platforms/asap7]

# List, in full, what the seven-layer stack must lose
set expected_lef {
    {LAYER V7} {LAYER M8} {LAYER V8} {LAYER M9} {LAYER V9}
    {VIA VIA9Pad} {VIA VIA89} {VIA VIA78}
    {VIARULE Pad_M9} {VIARULE M9_M8} {VIARULE M8_M7}
}
set expected_lyp_sources {
    75/0@1 75/4@1 75/251@1
    80/0@1 80/251@1 80/2@1 80/3@1 80/4@1
    85/0@1 85/4@1 85/251@1
    90/0@1 90/251@1 90/2@1 90/3@1 90/4@1
    95/0@1 95/4@1 95/251@1
}
set expected_map_entries {
    {'M8 : 80/0'} {'M8.LABEL : 80/2'} {'M8.PIN : 80/251'}
    {'M9 : 90/0'} {'M9.LABEL : 90/2'} {'M9.PIN : 90/251'}
    {'V7 : 75/0'} {'V8 : 85/0'} {'V9 : 95/0'}
}
set expected_connections {M7,V7,M8 M8,V8,M9 M9,V9,Pad}
set expected_symbols {V7 M8 V8 M9 V9}
set expected_setrc {{-via V7} {-via V8}}
set expected_tracks {M9 M8}

set platform [file normalize $platform]

# Map the kit's extraction levels: 8 and 9 (M8 and M9) go, and Pad moves from 10 to 8
set rules_levels {0 0 1 1 2 2 3 3 4 4 5 5 6 6 7 7 10 8}
set expected_routing {M1 M2 M3 M4 M5 M6 M7 Pad}

set passed 0
set failed 0

proc check {name ok {detail ""}} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name"
    } else {
        incr failed
        puts "FAIL $name"
        if {$detail ne ""} {
            puts "     $detail"
        }
    }
}

proc lines_of {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return [split [string trimright $text "\n"] "\n"]
}

proc first_difference {expected actual} {
    set count [expr {max([llength $expected], [llength $actual])}]
    for {set index 0} {$index < $count} {incr index} {
        if {[lindex $expected $index] ne [lindex $actual $index]} {
            return "item $index: expected {[string range [lindex $expected $index] 0 80]}, found {[string range [lindex $actual $index] 0 80]}"
        }
    }
    return ""
}

# Split a LEF into top-level items: whole blocks, or single lines
proc lef_items {path} {
    set items {}
    set open_name ""
    foreach line [lines_of $path] {
        if {$open_name ne ""} {
            append body "\n$line"
            if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $open_name} {
                lappend items [list $key $body]
                set open_name ""
            }
        } elseif {[regexp {^\s*([A-Z]+)\s+(\S+)(?:\s+\S+)*\s*$} $line -> word name]
                && [string first ";" $line] < 0 && $word ne "END"} {
            set open_name $name
            set key "$word $name"
            set body $line
        } elseif {[regexp {^\s*(UNITS|PROPERTYDEFINITIONS)\s*$} $line -> word]} {
            set open_name $word
            set key $word
            set body $line
        } elseif {[string trim $line] ne ""} {
            lappend items [list line $line]
        }
    }
    return $items
}

# Split extraction rules into tables keyed by their heading
proc rules_items {path} {
    set items {}
    set key ""
    foreach line [lines_of $path] {
        if {[regexp {^Metal \d} $line] || [regexp {^END DensityModel} $line]} {
            if {$key ne ""} {
                lappend items [list $key [string trimright $body "\n"]]
            }
            set key $line
            set body ""
        } elseif {$key eq ""} {
            if {[string trim $line] ne ""} {
                lappend items [list $line ""]
            }
        } else {
            append body "$line\n"
        }
    }
    lappend items [list $key [string trimright $body "\n"]]
    return $items
}

# Split KLayout layer properties into blocks keyed by their source
proc lyp_items {path} {
    set items {}
    set inside 0
    foreach line [lines_of $path] {
        if {!$inside && [regexp {^\s*<properties>\s*$} $line]} {
            set inside 1
            set body $line
            continue
        }
        if {$inside} {
            append body "\n$line"
            if {[regexp {^\s*</properties>\s*$} $line]} {
                set source ""
                regexp {<source>([^<]*)</source>} $body -> source
                lappend items [list $source $body]
                set inside 0
            }
        } else {
            lappend items [list line $line]
        }
    }
    return $items
}

# Read a technology LEF in OpenROAD and list its layers, vias and via rules
proc tech_as_read {lef} {
    set script $::platform-read.tcl
    set channel [open $script w]
    puts $channel "read_lef {$lef}"
    puts $channel {set tech [ord::get_db_tech]}
    puts $channel {puts "LAYERS [lmap layer [$tech getLayers] {list [$layer getName] [$layer getType] [$layer getRoutingLevel] [$layer getWidth] [$layer getPitch]}]"}
    puts $channel {puts "VIAS [lmap via [$tech getVias] {$via getName}]"}
    puts $channel {puts "RULES [lmap rule [$tech getViaGenerateRules] {$rule getName}]"}
    close $channel
    set output [exec openroad -no_init -no_splash -exit $script 2>@1]
    set found {}
    foreach line [split $output "\n"] {
        if {[regexp {^(LAYERS|VIAS|RULES) (.*)$} $line -> key value]} {
            dict set found $key $value
        }
    }
    return $found
}

# Derive twice and compare
puts "test_derive_tech: deriving into $platform"
set derive [list [info nameofexecutable] $root/scripts/derive_tech.tcl $platform $kit]
set derived_files {lef/asap7_tech_1x_201209.lef KLayout/asap7.lyt KLayout/asap7.lyp
    setRC.tcl rcx_patterns.rules openRoad/make_tracks.tcl}
set ok [expr {![catch {exec {*}$derive} message]}]
check "derivation runs" $ok $message
if {!$ok} {
    puts "$passed passed, $failed failed"
    exit 1
}
set first [lmap file $derived_files {join [lines_of $platform/$file] "\n"}]
catch {exec {*}$derive}
set second [lmap file $derived_files {join [lines_of $platform/$file] "\n"}]
check "derivation is repeatable" [expr {$first eq $second}]

# Damage the result for a case
if {$case ne ""} {
    puts "test_derive_tech: applying case [file tail $case]"
    source $case
}

# Compare the technology LEF block by block
puts "test_derive_tech: technology LEF"
set kit_lef [lef_items $kit/lef/asap7_tech_1x_201209.lef]
set derived_lef [lef_items $platform/lef/asap7_tech_1x_201209.lef]
set kit_keys [lmap item $kit_lef {lindex $item 0}]
set missing [lmap key $expected_lef {expr {$key in $kit_keys ? [continue] : $key}}]
check "kit LEF holds every block to remove" [expr {![llength $missing]}] "missing: $missing"
set unlisted {}
foreach item $kit_lef {
    lassign $item key body
    if {$key ni $expected_lef && [regexp {^(LAYER|VIA|VIARULE) } $key]
            && ([regexp {^LAYER (M8|M9|V7|V8)$} $key] || [regexp {\n\s*LAYER\s+(M8|M9)\s*;} $body])} {
        lappend unlisted $key
    }
}
check "kit LEF has no other block on M8 or M9" [expr {![llength $unlisted]}] "unlisted: $unlisted"
set wanted [lmap item $kit_lef {expr {[lindex $item 0] in $expected_lef ? [continue] : $item}}]
check "LEF loses exactly the M8 and M9 blocks" [expr {$wanted eq $derived_lef}] \
    [first_difference [lmap item $wanted {lindex $item 0}] [lmap item $derived_lef {lindex $item 0}]]
check "LEF keeps every other block unchanged" [expr {$wanted eq $derived_lef}] \
    [first_difference $wanted $derived_lef]

# Compare the LEFs as OpenROAD reads them
if {[catch {
    set kit_tech [tech_as_read $kit/lef/asap7_tech_1x_201209.lef]
    set derived_tech [tech_as_read $platform/lef/asap7_tech_1x_201209.lef]
} message]} {
    check "OpenROAD reads both LEFs" 0 $message
} else {
    check "OpenROAD reads both LEFs" [expr {[dict size $kit_tech] == 3 && [dict size $derived_tech] == 3}]
    set gone {M8 M9 V7 V8 V9}
    set kept_layers {}
    foreach layer [dict get $kit_tech LAYERS] {
        if {[lindex $layer 0] ni $gone} {
            lappend kept_layers [lrange $layer 0 1]
        }
    }
    set read_layers [lmap layer [dict get $derived_tech LAYERS] {lrange $layer 0 1}]
    check "read layers are the kit's less M8, M9, V7, V8 and V9" [expr {$kept_layers eq $read_layers}] \
        [first_difference $kept_layers $read_layers]
    set routing {}
    foreach layer [dict get $derived_tech LAYERS] {
        if {[lindex $layer 1] eq "ROUTING"} {
            lappend routing [lindex $layer 0]
        }
    }
    check "routing stack is M1 to M7 and Pad" [expr {$routing eq $expected_routing}] "found $routing"
    set kit_widths [dict create]
    foreach layer [dict get $kit_tech LAYERS] {
        dict set kit_widths [lindex $layer 0] [lrange $layer 3 4]
    }
    set changed {}
    foreach layer [dict get $derived_tech LAYERS] {
        if {[dict get $kit_widths [lindex $layer 0]] ne [lrange $layer 3 4]} {
            lappend changed [lindex $layer 0]
        }
    }
    check "read widths and pitches unchanged" [expr {![llength $changed]}] "changed: $changed"
    set kept_vias [lmap via [dict get $kit_tech VIAS] {expr {"VIA $via" in $expected_lef ? [continue] : $via}}]
    check "read vias are the kit's less those on M8 and M9" \
        [expr {$kept_vias eq [dict get $derived_tech VIAS]}] "found [dict get $derived_tech VIAS]"
    set kept_rules [lmap rule [dict get $kit_tech RULES] {expr {"VIARULE $rule" in $expected_lef ? [continue] : $rule}}]
    check "read via rules are the kit's less those on M8 and M9" \
        [expr {$kept_rules eq [dict get $derived_tech RULES]}] "found [dict get $derived_tech RULES]"
}

# Compare KLayout's technology line by line
puts "test_derive_tech: KLayout technology"
set wanted {}
foreach line [lines_of $kit/KLayout/asap7.lyt] {
    if {[regexp {<connection>([^<]*)</connection>} $line -> layers] && $layers in $expected_connections} {
        continue
    }
    if {[regexp {<symbols>([^=]*)=} $line -> layer] && $layer in $expected_symbols} {
        continue
    }
    if {[regexp {^(\s*<layer-map>layer_map\()(.+)(\).*)$} $line -> head body tail]} {
        set entries [lmap entry [split $body ";"] {expr {$entry in $expected_map_entries ? [continue] : $entry}}]
        set line "$head[join $entries {;}]$tail"
    }
    regsub {<base-path>[^<]*</base-path>} $line "<base-path>$platform/KLayout/</base-path>" line
    regsub {<lef-files>[^<]*</lef-files>} $line "<lef-files>$platform/lef/asap7_tech_1x_201209.lef</lef-files>" line
    lappend wanted $line
}
set found [lines_of $platform/KLayout/asap7.lyt]
check "lyt loses exactly the M8 and M9 map entries, connections and symbols" \
    [expr {$wanted eq $found}] [first_difference $wanted $found]
set lef_paths [regexp -all -inline {<lef-files>[^<]*</lef-files>} [join $found "\n"]]
set lef_paths [lmap path $lef_paths {regsub -all {</?lef-files>} $path ""}]
check "lyt reads the derived LEF" [expr {[llength $lef_paths] == 1
    && [lindex $lef_paths 0] eq "$platform/lef/asap7_tech_1x_201209.lef"
    && [file isfile [lindex $lef_paths 0]] && [file type [lindex $lef_paths 0]] eq "file"}] "found $lef_paths"

# Compare KLayout's layer properties block by block
set kit_lyp [lyp_items $kit/KLayout/asap7.lyp]
set missing [lmap source $expected_lyp_sources {expr {$source in [lmap item $kit_lyp {lindex $item 0}] ? [continue] : $source}}]
check "kit lyp holds every layer to remove" [expr {![llength $missing]}] "missing: $missing"
set wanted [lmap item $kit_lyp {expr {[lindex $item 0] in $expected_lyp_sources ? [continue] : $item}}]
set found [lyp_items $platform/KLayout/asap7.lyp]
check "lyp loses exactly the M8, M9, V7, V8 and V9 layers" [expr {$wanted eq $found}] \
    [first_difference $wanted $found]

# Compare the RC and track set-up line by line
puts "test_derive_tech: RC, tracks and extraction rules"
set wanted [lmap line [lines_of $kit/setRC.tcl] {
    expr {[regexp {set_layer_rc\s+(-\S+\s+\S+)} $line -> key] && $key in $expected_setrc ? [continue] : $line}
}]
set found [lines_of $platform/setRC.tcl]
check "setRC loses exactly V7 and V8" [expr {$wanted eq $found}] [first_difference $wanted $found]
set wanted [lmap line [lines_of $kit/openRoad/make_tracks.tcl] {
    expr {[regexp {make_tracks\s+(\S+)} $line -> layer] && $layer in $expected_tracks ? [continue] : $line}
}]
set found [lines_of $platform/openRoad/make_tracks.tcl]
check "make_tracks loses exactly M8 and M9" [expr {$wanted eq $found}] [first_difference $wanted $found]

# Compare the extraction rules table by table
set wanted {}
foreach item [rules_items $kit/rcx_patterns.rules] {
    lassign $item key body
    if {[regexp {^LayerCount } $key]} {
        lappend wanted [list "LayerCount [llength $expected_routing]" ""]
        continue
    }
    if {![regexp {^Metal } $key]} {
        lappend wanted $item
        continue
    }
    set words [split $key " "]
    set renamed {}
    foreach word $words {
        if {[string is digit -strict $word]} {
            if {![dict exists $rules_levels $word]} {
                set renamed ""
                break
            }
            set word [dict get $rules_levels $word]
        }
        lappend renamed $word
    }
    if {$renamed ne ""} {
        lappend wanted [list [join $renamed " "] $body]
    }
}
set found [rules_items $platform/rcx_patterns.rules]
check "rules lose exactly the tables of M8 and M9 and those against them" \
    [expr {[lmap item $wanted {lindex $item 0}] eq [lmap item $found {lindex $item 0}]}] \
    [first_difference [lmap item $wanted {lindex $item 0}] [lmap item $found {lindex $item 0}]]
check "rules keep every other table unchanged" [expr {$wanted eq $found}] [first_difference $wanted $found]
set levels [lsort -integer -unique [lmap item $found {
    expr {[regexp {^Metal (\d+) } [lindex $item 0] -> level] ? $level : [continue]}
}]]
check "rules cover levels 1 to 8" [expr {$levels eq {1 2 3 4 5 6 7 8}}] "found $levels"

# Check that every other file is the kit's own
puts "test_derive_tech: linked files"
set differing {}
foreach path [glob -directory $kit *] {
    set name [file tail $path]
    if {$name eq "openlane"} {
        continue
    }
    if {$name in {lef KLayout openRoad}} {
        set members [glob -directory $path *]
    } else {
        set members [list $path]
    }
    foreach member $members {
        set relative [string range $member [string length $kit/] end]
        if {$relative in $derived_files} {
            continue
        }
        set copy $platform/$relative
        if {[catch {file readlink $copy} target] || $target ne $member} {
            lappend differing $relative
        }
    }
}
check "other kit files are linked unchanged" [expr {![llength $differing]}] "differing: $differing"
check "LibreLane set-up left out" [expr {![file exists $platform/openlane]}]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
