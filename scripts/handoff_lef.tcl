# Hand-off abstract

set abstract $::env(HANDOFF_LEF)
puts "handoff: abstract from $::env(HANDOFF_DB)"
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]

# Write the abstract with every used layer obstructed
write_abstract_lef -bloat_occupied_layers $abstract.full

# Find the reserved M7 tracks from the routing blockages
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend reserved [list [$box xMin] [$box xMax]]
    }
}
if {![llength $reserved]} {
    error "no M7 routing blockages in $::env(HANDOFF_DB)"
}
set reserved [lsort -integer -index 0 $reserved]
puts "handoff: [llength $reserved] reserved M7 tracks"

# Obstruct each of the block's own M7 tracks by one wire width
set tracks {}
foreach grid [$block getTrackGrids] {
    if {[$grid getTechLayer] ne $m7} {
        continue
    }
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
        lassign [$grid getGridPatternX $i] origin count step
        for {set k 0} {$k < $count} {incr k} {
            dict set tracks [expr {$origin + $k * $step}] 1
        }
    }
}
set obstructions {}
foreach x [lsort -integer [dict keys $tracks]] {
    lappend obstructions [list [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]]
}
puts "handoff: [llength $obstructions] own M7 tracks"

# Return whether a box lies inside the obstruction of one own track
proc on_own_track { x_min x_max } {
    upvar #0 tracks tracks half_width half_width
    for {set track [expr {$x_max - $half_width}]} {$track <= $x_min + $half_width} {incr track} {
        if {[dict exists $tracks $track]} {
            return 1
        }
    }
    return 0
}

# Return the boxes of a via on M7, placed at x y
proc via_boxes { via x y } {
    upvar #0 m7 m7
    set boxes {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $m7} {
            lappend boxes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    }
    return $boxes
}

# Collect the M7 shapes that fall outside the own tracks
set shapes 0
set extra [dict create]
proc take { boxes } {
    upvar #0 shapes shapes extra extra
    foreach box $boxes {
        incr shapes
        lassign $box x_min y_min x_max y_max
        if {![on_own_track $x_min $x_max]} {
            dict set extra $box 1
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
                take [via_boxes $via {*}[$box getViaXY]]
            } elseif {[$box getTechLayer] eq $m7} {
                take [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        }
    }
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                take [via_boxes $via {*}[$shape getViaXY]]
            } elseif {[$shape getTechLayer] eq $m7} {
                take [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            }
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set transform [$inst getTransform]
    foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] eq $m7} {
            set rect [$obstruction getBox]
            $transform apply $rect
            take [list [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
        }
    }
}
puts "handoff: $shapes M7 shapes, [dict size $extra] outside the own tracks"

# Stop if any obstruction would cover a reserved track
set all_obstructions [concat $obstructions [dict keys $extra]]
foreach box $all_obstructions {
    lassign $box x_min y_min x_max y_max
    foreach track $reserved {
        lassign $track low high
        if {$x_min < $high && $x_max > $low} {
            error "M7 shape [join $box { }] covers the reserved track at [expr {($low + $high) / 2.0 / $dbu}] um"
        }
    }
}

# Replace the whole-layer M7 obstruction
set stream [open $abstract.full]
set text [read $stream]
close $stream
set lines ""
foreach box $all_obstructions {
    append lines "     RECT [join [lmap value $box {format %.3f [expr {double($value) / $dbu}]}] { }] ;\n"
}
if {![regsub {(\n    LAYER M7 ;\n)     RECT [^\n]*\n} $text "\\1$lines" text]} {
    error "no M7 obstruction in $abstract.full"
}
set stream [open $abstract w]
puts -nonewline $stream $text
close $stream
file delete $abstract.full
puts "handoff: wrote $abstract with [llength $all_obstructions] M7 obstructions"
