# Clock tree procedures

# Return the nets below root that clock registers, each as {net x y registers}, with
# the location of the buffer that drives it. Only buffers are followed, so a leaf is
# on the same logical clock as root and never behind a clock gate.
proc register_leaves { root } {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match BUF* $master_name]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master_name]} {
                incr registers
            }
        }
        set driver [$net getFirstOutput]
        if {$registers && $driver ne "NULL"} {
            set box [[$driver getInst] getBBox]
            lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}] $registers]
        }
    }
    return $leaves
}

# Return the clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival_at { pin_name corner } {
    set vertex [lindex [[lindex [get_pins $pin_name] 0] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}

# Return the register leaf nearest a point, as {net distance}
proc nearest_leaf { leaves x y } {
    set best ""
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y registers
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    return $best
}

# Return the nets from a leaf up to the root, each with the buffer that it drives
proc tree_chain { leaf_net } {
    set chain {}
    set child [[$leaf_net getFirstOutput] getInst]
    while {true} {
        set net [[$child findITerm A] getNet]
        lappend chain [list $net $child]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set child [$driver getInst]
    }
    return $chain
}

# Return the register clock pins behind a clock gate, through buffers only
proc gated_register_pins { gate } {
    set pins {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins "[string map {\\ {}} [$inst getName]]/CLK"
            }
        }
    }
    return $pins
}

# Return the clock arrival of every register clock pin at one corner, by pin name
proc register_arrivals { corner } {
    set arrivals [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        dict set arrivals [get_full_name $pin] [sta::time_sta_ui [dict get $corners $corner]]
    }
    return $arrivals
}

# Return the mean of the named pins' arrivals
proc mean_of { arrivals pins } {
    set sum 0.0
    set count 0
    foreach pin $pins {
        if {[dict exists $arrivals $pin]} {
            set sum [expr {$sum + [dict get $arrivals $pin]}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# Return the registers that an input port's paths reach, or that drive an output
# port, for every port whose name starts with prefix. Clock gates end a path but are
# not counted, and macros are counted.
proc port_registers { prefix } {
    set block [ord::get_db_block]
    set registers [dict create]
    foreach bterm [$block getBTerms] {
        if {![string match ${prefix}* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set seen [dict create]
        set pending [list [$bterm getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            if {$forward} {
                set iterms {}
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend iterms $iterm
                    }
                }
            } else {
                set iterms {}
                if {[$net getFirstOutput] ne "NULL"} {
                    set iterms [list [$net getFirstOutput]]
                }
            }
            foreach iterm $iterms {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[string match ICG* [$master getName]]} {
                    continue
                }
                if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} {
                    dict set registers $inst 1
                    continue
                }
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {$next eq "NULL" || [$next getSigType] in {POWER GROUND CLOCK}} {
                        continue
                    }
                    if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                        lappend pending $next
                    }
                }
            }
        }
    }
    return [dict keys $registers]
}
