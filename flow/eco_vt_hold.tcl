# Timing ECO, threshold voltage round on the mend round's routed block
#
# After the mend round routed from its guides (run r27), hold at FF missed by 0.4 ps at
# one shadow macro write data pin. A hold buffer would need nets routed again, and a
# route that keeps the other wires leaves markers (run r26). Here the register that
# launches each hold miss under ECO_VT_HOLD_MARGIN (ps) takes the next slower threshold
# voltage of the same cell (SLVT to LVT, LVT to RVT), whose pins and outline are the
# same, so that no wire changes and the round needs no route. A swap is kept only where
# the miss gains and no scene's worst setup or hold slack falls below the lower of its
# value before the swap and 0. The database is written as RESULTS_DIR/6_1_fill.odb with
# the mend round's constraints (ECO_VT_SDC), for the flow's final report.

source [file join [file dirname [info script]] eco_session.tcl]
set_dont_use $::env(DONT_USE_CELLS)
report_eco_figures "vt before"
lassign [snapshot $block] cells_before nets_before

source [file join [file dirname [info script]] vt_swap.tcl]

# Worst setup and hold slack of every scene
proc vt_scene_worst {} {
    lmap scene $::scenes {
        list [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]
    }
}

set margin $::env(ECO_VT_HOLD_MARGIN)
set swapped 0
foreach mode {func shift} {
    use_mode $mode
    set tried [dict create]
    for {set round 1} {$round <= 4} {incr round} {
        set starts [dict create]
        foreach scene $::scenes {
            if {![string match ${mode}_* $scene]} {
                continue
            }
            foreach path [find_timing_paths -path_delay min -slack_max $margin -scenes $scene \
                              -group_path_count 200 -endpoint_path_count 1] {
                set iterm [sta::sta_to_db_pin [get_property $path startpoint]]
                if {$iterm eq "NULL" || $iterm eq ""} {
                    continue
                }
                set inst [$iterm getInst]
                if {![dict exists $tried [$inst getName]]} {
                    dict set starts [$inst getName] [list $inst [get_full_name [get_property $path endpoint]] \
                                                         [get_property $path slack] $scene]
                }
            }
        }
        if {[dict size $starts] == 0} {
            break
        }
        foreach name [dict keys $starts] {
            lassign [dict get $starts $name] inst endpoint slack scene
            dict set tried $name 1
            set master [$inst getMaster]
            set slower [other_vt $master {_75t_SL _75t_L _75t_L _75t_R}]
            if {$slower eq "NULL"} {
                puts [format "ECO vt hold: %s (%s) has no slower threshold voltage; %s left at %.1f ps" \
                    $name [$master getName] $endpoint $slack]
                continue
            }
            set before [vt_scene_worst]
            replace_cell $name [$slower getName]
            set after [vt_scene_worst]
            set gained [get_property [get_pins $endpoint] slack_min]
            set keep [expr {$gained > $slack}]
            foreach pair_before $before pair_after $after {
                foreach value_before $pair_before value_after $pair_after {
                    if {$value_after < min($value_before, 0.0) - 0.05} {
                        set keep 0
                    }
                }
            }
            if {!$keep} {
                replace_cell $name [$master getName]
                puts [format "ECO vt hold: %s to %s not kept (%s %.1f -> %.1f ps, worst per scene %s)" \
                    $name [$slower getName] $endpoint $slack $gained [lmap pair $after {format %.1f/%.1f {*}$pair}]]
                continue
            }
            incr swapped
            puts [format "ECO vt hold: %s %s -> %s, %s at %s %.1f -> %.1f ps" \
                $name [$master getName] [$slower getName] $endpoint $scene $slack $gained]
        }
    }
}
use_mode func
puts "ECO vt hold: $swapped registers at a slower threshold voltage"
report_eco_figures "vt after"

# No net may have changed, so that every wire stays as routed
lassign [snapshot $block] cells_after nets_after
if {$nets_after ne $nets_before} {
    error "ECO vt hold: the nets changed, so the wires no longer match"
}
set moved 0
foreach name [dict keys $cells_before] {
    if {[lrange [dict get $cells_before $name] 1 2] ne [lrange [dict get $cells_after $name] 1 2]} {
        incr moved
    }
}
if {$moved || [dict size $cells_after] != [dict size $cells_before]} {
    error "ECO vt hold: $moved cells moved, or cells were added or removed"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_VT_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO vt hold: written in [expr {[clock seconds] - $eco_start}] s"
