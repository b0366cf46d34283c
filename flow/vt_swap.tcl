# Threshold voltage swaps

# The pin shapes of a master, by pin
proc pin_shapes { master } {
    set shapes {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [list [$mterm getName] [lsort $boxes]]
    }
    return [lsort $shapes]
}

# The same cell at the next threshold voltage in the order given, or NULL
proc other_vt { master order } {
    set name [$master getName]
    foreach {from to} $order {
        if {![string match *$from $name]} {
            continue
        }
        set other [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
        if {$other eq "NULL"} {
            return NULL
        }
        # The dont-use list keeps families such as the scan flip-flops (SDF*) from
        # synthesis and repair; a cell of such a family that the flow placed may take
        # the same family's other threshold voltage.
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern [$other getName]] && ![string match $pattern $name]} {
                return NULL
            }
        }
        if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]
            || [pin_shapes $other] ne [pin_shapes $master]} {
            return NULL
        }
        return $other
    }
    return NULL
}
