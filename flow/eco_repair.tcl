# Timing ECO on the routed block

source [file join [file dirname [info script]] eco_session.tcl]

report_eco_figures "eco before"

# Serial numbers for the cells and nets that this stage inserts by hand
set ::eco_serial 0

lassign [snapshot $block] cells_before nets_before

# Open the routed design for edits
log_cmd remove_fillers
log_cmd global_route -start_incremental

# Size the shadow macros' clock drivers toward the flip-flop mean (DR-11)
# With every scene loaded, a pin's latest arrival is the slow corner's and its earliest
# the fast corner's, so the offsets below are the clock report's late offset at SS and
# early offset at FF. Each macro has a clock net of its own from the tree's macro tap.
# Where a pin is more than ECO_MACRO_BAND ps from the mean, every drive strength of its
# driver is tried and the one nearest the mean within the slew limit is kept. Resizing
# keeps the extracted wires valid, while an inserted buffer would be timed on a net
# without parasitics. This comes ahead of timing repair, so that the macro paths are
# repaired on the new arrivals.
set means [flop_clock_means]
set macro_resized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set name [$inst getName]
    set pin [get_pins "$name/clk"]
    lassign [macro_clock_offset $pin $means] late early slew
    puts [format "eco before macro clock %s: %+.1f ps late at SS, %+.1f ps early at FF, %.1f ps slew" \
        $name $late $early $slew]
    if {max(abs($late), abs($early)) <= $::env(ECO_MACRO_BAND)} {
        continue
    }
    set net [[$inst findITerm clk] getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[llength [$net getITerms]] != 2} {
        puts "ECO macro clock: [$net getName] has other loads, left as it is"
        continue
    }
    set original [[$driver getMaster] getName]
    set best $original
    set best_offset [expr {max(abs($late), abs($early))}]
    foreach size [drive_ladder $original] {
        replace_cell [$driver getName] $size
        lassign [macro_clock_offset $pin $means] late early slew
        set offset [expr {max(abs($late), abs($early))}]
        if {$slew <= $::env(ECO_CLOCK_SLEW_LIMIT) - 10.0 && $offset < $best_offset} {
            set best $size
            set best_offset $offset
        }
    }
    replace_cell [$driver getName] $best
    lassign [macro_clock_offset $pin $means] late early slew
    puts [format "ECO macro clock: %s %s -> %s, now %+.1f ps late at SS, %+.1f ps early at FF, %.1f ps slew" \
        [$driver getName] $original $best $late $early $slew]
    if {$best ne $original} {
        incr macro_resized
    }
}
puts "ECO macro clock: $macro_resized drivers resized"

# Repair slew and capacitance, then setup in the functional mode
# The edited nets have no parasitics until they are routed again (EST-0027), so the
# figures after repair are optimistic on them.
repair_design_helper
repair_timing_helper -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_buffer_percent 10
report_eco_figures "eco after setup"
foreach scene $scenes {
    report_check_types -max_slew -violators -scenes $scene
}

# Repair hold in each mode
# Shift opens every clock gate, and OpenSTA passes no clock through a gate whose
# enable is held high, so the gated registers' scan paths are repaired in the
# functional mode, which times them with scan_en free.
repair_timing_helper -hold -max_buffer_percent 10
use_mode shift
repair_timing_helper -hold -max_buffer_percent 10
use_mode func
report_eco_figures "eco after hold"

# Mend the hold misses that repair leaves
# repair_timing -hold can leave a few endpoints in a round (RSZ-0064). Each is given a
# hold buffer on its load pin, while the pin's setup slack allows the buffer's delay.
# The scan inputs' first SI pins are held to a margin in the functional mode, where
# the flow times them with scan_en free. Shift holds scan_en high, and OpenSTA then
# passes no clock through the gates to the first flip-flop of most chains, which
# sign-off does time.
mend_hold func $::env(ECO_SCAN_IN_HOLD_MARGIN) -from [get_ports scan_in*]
mend_hold shift 0.0
mend_hold func 0.0
report_eco_figures "eco after hold mend"

# Upsize the clock cells that drive pins over the clock slew limit
# repair_design leaves clock nets alone. Sign-off holds clock pins to the limit at TT,
# which this session does not time, so each pin over the limit at the slow corner gets
# the next drive strength of the buffer or gate that drives its net, up to three rounds.
set upsized 0
for {set round 1} {$round <= 3} {incr round} {
    set drivers [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew <= $::env(ECO_CLOCK_SLEW_LIMIT)} {
            continue
        }
        foreach driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set cell [get_cells -of_objects $driver_pin]
            dict set drivers [get_full_name $cell] [list $cell [format "%s %.1f ps" [get_full_name $pin] $slew]]
        }
    }
    if {[dict size $drivers] == 0} {
        break
    }
    dict for {name entry} $drivers {
        lassign $entry cell why
        set master [get_property $cell ref_name]
        set bigger [next_drive $master]
        if {$bigger eq ""} {
            puts "ECO clock slew: $name ($master) has no larger size, at $why"
            continue
        }
        puts "ECO clock slew: $name $master -> $bigger, at $why"
        replace_cell $cell $bigger
        incr upsized
    }
}
puts "ECO clock slew: $upsized cells upsized"
report_eco_figures "eco after clock slew"

eco_finish $cells_before $nets_before 6_0_eco_global_route
