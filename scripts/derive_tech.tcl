#!/usr/bin/env tclsh
# Seven-layer ASAP7 platform

# Usage: tclsh scripts/derive_tech.tcl OUT_DIR [KIT_DIR]
# KIT_DIR defaults to $FLOW_HOME/platforms/asap7.

if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: tclsh derive_tech.tcl OUT_DIR \[KIT_DIR\]"
    exit 2
}
set out_dir [file normalize [lindex $argv 0]]
if {[llength $argv] == 2} {
    set kit_dir [file normalize [lindex $argv 1]]
} elseif {[info exists ::env(FLOW_HOME)]} {
    set kit_dir [file normalize $::env(FLOW_HOME)/platforms/asap7]
} else {
    puts stderr "derive_tech: FLOW_HOME is not set and no kit folder was given"
    exit 2
}

# Name the layers above M7 and the cuts that reach them or leave them
set gone_metals {M8 M9}
set gone_cuts {V7 V8 V9}
set gone_layers [concat $gone_metals $gone_cuts]

# List the files that name them; every other kit file is linked
set derived_files {
    lef/asap7_tech_1x_201209.lef
    KLayout/asap7.lyt
    KLayout/asap7.lyp
    setRC.tcl
    rcx_patterns.rules
    openRoad/make_tracks.tcl
}

# Leave out LibreLane's set-up, which this flow never reads and which still names M8 and M9
set left_out {openlane}

set removed_total 0

proc read_lines {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    if {[string index $text end] eq "\n"} {
        set text [string range $text 0 end-1]
    }
    return [split $text "\n"]
}

proc write_lines {path lines} {
    set channel [open $path w]
    fconfigure $channel -translation lf
    puts $channel [join $lines "\n"]
    close $channel
}

proc report {file blocks lines} {
    global removed_total
    incr removed_total $lines
    puts [format "derive_tech:   %-28s %3d blocks, %4d lines removed" $file $blocks $lines]
}

# Drop the layer blocks, and every via or via rule on M8 or M9, from the technology LEF
proc derive_lef {source target} {
    global gone_layers gone_metals
    set kept {}
    set block {}
    set block_name ""
    set blocks 0
    set lines 0
    foreach line [read_lines $source] {
        if {$block_name eq ""} {
            if {[regexp {^\s*(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]
                    && [string first ";" $line] < 0} {
                set block_kind $kind
                set block_name $name
                set block [list $line]
            } else {
                lappend kept $line
            }
            continue
        }
        lappend block $line
        if {![regexp {^\s*END\s+(\S+)\s*$} $line -> end_name] || $end_name ne $block_name} {
            continue
        }
        set drop 0
        if {$block_kind eq "LAYER"} {
            set drop [expr {$block_name in $gone_layers}]
        } else {
            foreach block_line $block {
                if {[regexp {^\s*LAYER\s+(\S+)\s*;} $block_line -> layer] && $layer in $gone_metals} {
                    set drop 1
                }
            }
        }
        if {$drop} {
            incr blocks
            incr lines [llength $block]
        } else {
            lappend kept {*}$block
        }
        set block_name ""
    }
    if {$block_name ne ""} {
        error "$source: block $block_name has no END"
    }
    write_lines $target $kept
    return [list $blocks $lines]
}

# Drop the layers from KLayout's layer map, connectivity and symbols, and point it at the derived LEF
proc derive_lyt {source target tech_lef klayout_dir} {
    global gone_layers
    set kept {}
    set blocks 0
    set lines 0
    foreach line [read_lines $source] {
        if {[regexp {^(\s*<layer-map>layer_map\()(.*)(\)</layer-map>.*)$} $line -> head body tail]
                && $body ne ""} {
            set entries {}
            foreach entry [split $body ";"] {
                set layer ""
                regexp {^'([^ .:]+)} $entry -> layer
                if {$layer in $gone_layers} {
                    incr blocks
                } else {
                    lappend entries $entry
                }
            }
            set line "$head[join $entries {;}]$tail"
        } elseif {[regexp {<connection>([^<]*)</connection>} $line -> layers]} {
            set drop 0
            foreach layer [split $layers ,] {
                if {$layer in $gone_layers} {
                    set drop 1
                }
            }
            if {$drop} {
                incr lines
                continue
            }
        } elseif {[regexp {<symbols>([^=]+)=} $line -> layer] && $layer in $gone_layers} {
            incr lines
            continue
        } elseif {[regexp {^(\s*<base-path>)[^<]*(</base-path>.*)$} $line -> head tail]} {
            set line "$head$klayout_dir/$tail"
        } elseif {[regexp {^(\s*<lef-files>)[^<]*(</lef-files>.*)$} $line -> head tail]} {
            set line "$head$tech_lef$tail"
        }
        lappend kept $line
    }
    write_lines $target $kept
    return [list $blocks $lines]
}

# Drop the layers' blocks from KLayout's layer properties
proc derive_lyp {source target} {
    global gone_layers
    set kept {}
    set block {}
    set inside 0
    set blocks 0
    set lines 0
    foreach line [read_lines $source] {
        if {!$inside && [regexp {^\s*<properties>\s*$} $line]} {
            set inside 1
            set block [list $line]
            continue
        }
        if {!$inside} {
            lappend kept $line
            continue
        }
        lappend block $line
        if {![regexp {^\s*</properties>\s*$} $line]} {
            continue
        }
        set layer ""
        regexp {<name>\s*\d+\s*/\s*\d+\s+(\S+)} [join $block "\n"] -> layer
        if {$layer in $gone_layers} {
            incr blocks
            incr lines [llength $block]
        } else {
            lappend kept {*}$block
        }
        set inside 0
    }
    write_lines $target $kept
    return [list $blocks $lines]
}

# Drop each set-up command whose layer or via is gone
proc derive_commands {source target pattern} {
    global gone_layers
    set kept {}
    set lines 0
    foreach line [read_lines $source] {
        if {[regexp $pattern $line -> layer] && $layer in $gone_layers} {
            incr lines
        } else {
            lappend kept $line
        }
    }
    write_lines $target $kept
    return [list $lines $lines]
}

# List the routing layers of a technology LEF, bottom up
proc routing_layers {path} {
    set names {}
    set name ""
    foreach line [read_lines $path] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            continue
        }
        if {$name ne "" && [regexp {^\s*TYPE\s+ROUTING\s*;} $line] && $name ni $names} {
            lappend names $name
        }
        if {[regexp {^\s*END\s+(\S+)\s*$} $line -> end_name] && $end_name eq $name} {
            set name ""
        }
    }
    return $names
}

# Drop every extraction table of a removed level and every table measured against one.
# OpenRCX finds a table by its position under LayerCount and crashes on a gap, so the
# level above the removed ones (Pad, with empty tables) moves down to match the derived LEF.
proc derive_rules {source target kit_levels derived_levels} {
    set renumber {0 0}
    foreach name $derived_levels {
        dict set renumber [expr {[lsearch -exact $kit_levels $name] + 1}] [expr {[lsearch -exact $derived_levels $name] + 1}]
    }
    set kept {}
    set unit {}
    set drop 0
    set blocks 0
    set lines 0
    foreach line [concat [read_lines $source] [list "END OF FILE"]] {
        set starts [regexp {^(Metal\s|END DensityModel|END OF FILE)} $line]
        if {$starts && [llength $unit]} {
            if {$drop} {
                incr blocks
                incr lines [llength $unit]
            } else {
                lappend kept {*}$unit
            }
            set unit {}
            set drop 0
        }
        if {$line eq "END OF FILE"} {
            break
        }
        if {[regexp {^LayerCount\s+\d+\s*$} $line]} {
            lappend kept "LayerCount [llength $derived_levels]"
        } elseif {[regexp {^Metal\s+\d+\s+[A-Z]+} $line]} {
            set words {}
            foreach word [split $line " "] {
                if {[string is digit -strict $word]} {
                    if {![dict exists $renumber $word]} {
                        set drop 1
                    } else {
                        set word [dict get $renumber $word]
                    }
                }
                lappend words $word
            }
            set unit [list [join $words " "]]
        } elseif {[llength $unit]} {
            lappend unit $line
        } else {
            lappend kept $line
        }
    }
    write_lines $target $kept
    return [list $blocks $lines]
}

# Start from an empty folder, replacing only an earlier derivation
if {![file isfile $kit_dir/lef/asap7_tech_1x_201209.lef]} {
    puts stderr "derive_tech: no ASAP7 platform at $kit_dir"
    exit 1
}
set earlier [expr {![catch {file type $out_dir/config.mk} type] && $type eq "link"}]
if {$out_dir eq $kit_dir || ([file exists $out_dir] && [llength [glob -nocomplain -directory $out_dir *]] && !$earlier)} {
    puts stderr "derive_tech: $out_dir holds something other than a derived platform; remove it first"
    exit 1
}
puts "derive_tech: kit $kit_dir"
puts "derive_tech: out $out_dir"
file delete -force $out_dir
file mkdir $out_dir

# Link every kit file that needs no change
proc link_tree {kit_dir out_dir relative} {
    global derived_files left_out
    foreach path [lsort [glob -nocomplain -directory [file join $kit_dir $relative] *]] {
        set name [file join $relative [file tail $path]]
        if {$name in $left_out} {
            puts "derive_tech:   $name left out"
            continue
        }
        set holds_derived 0
        foreach derived $derived_files {
            if {[string match $name/* $derived]} {
                set holds_derived 1
            }
        }
        if {$holds_derived} {
            file mkdir [file join $out_dir $name]
            link_tree $kit_dir $out_dir $name
        } elseif {$name ni $derived_files} {
            file link -symbolic [file join $out_dir $name] $path
        }
    }
}
link_tree $kit_dir $out_dir ""

# Derive the changed files
set tech_lef $out_dir/lef/asap7_tech_1x_201209.lef
report lef/asap7_tech_1x_201209.lef {*}[derive_lef \
    $kit_dir/lef/asap7_tech_1x_201209.lef $tech_lef]
report KLayout/asap7.lyt {*}[derive_lyt \
    $kit_dir/KLayout/asap7.lyt $out_dir/KLayout/asap7.lyt $tech_lef $out_dir/KLayout]
report KLayout/asap7.lyp {*}[derive_lyp \
    $kit_dir/KLayout/asap7.lyp $out_dir/KLayout/asap7.lyp]
report setRC.tcl {*}[derive_commands \
    $kit_dir/setRC.tcl $out_dir/setRC.tcl {^\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)}]
report openRoad/make_tracks.tcl {*}[derive_commands \
    $kit_dir/openRoad/make_tracks.tcl $out_dir/openRoad/make_tracks.tcl {^\s*make_tracks\s+(\S+)}]
set kit_levels [routing_layers $kit_dir/lef/asap7_tech_1x_201209.lef]
set derived_levels [routing_layers $tech_lef]
puts "derive_tech:   routing levels [join $kit_levels " "] become [join $derived_levels " "]"
report rcx_patterns.rules {*}[derive_rules \
    $kit_dir/rcx_patterns.rules $out_dir/rcx_patterns.rules $kit_levels $derived_levels]

# Refuse a result that still names a removed layer
set leftovers 0
foreach file $derived_files {
    set number 0
    foreach line [read_lines $out_dir/$file] {
        incr number
        if {[regexp {\m(M8|M9|V7|V8|V9)\M} $line]} {
            puts stderr "derive_tech: $file:$number still names [regexp -inline {\m(?:M8|M9|V7|V8|V9)\M} $line]"
            incr leftovers
        }
    }
}
if {$leftovers} {
    exit 1
}
puts "derive_tech: done, $removed_total lines removed"
