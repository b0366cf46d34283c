# Before the clock tree

# Take the macro clock pins off the clock net
# The tree builder would give the 20 macros a tree of their own, clocked well ahead of
# the registers around them. post_cts.tcl joins each pin to the register leaf beside it.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni {clk rclk wclk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/$pin_name is on no clock net"
        }
        lappend ::macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
        $iterm disconnect
    }
}
if {[llength $::macro_clock_pins] != 22} {
    error "expected 22 macro clock pins, found [llength $::macro_clock_pins]"
}
puts "Disconnected [llength $::macro_clock_pins] macro clock pins before the tree"

# Buffer the clock port beside its pin
# The port net otherwise runs from the pin to several subtree roots on long wires,
# driven by the constraints' BUFx2, and arrives up to 70 ps apart at them.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_port]
set tree_net [odb::dbNet_create $block clk_port_buffered]
$tree_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $tree_net
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
$port_buffer setLocation [$pin_box xMin] \
    [expr {[$core yMax] - [[$port_buffer getMaster] getHeight]}]
$port_buffer setPlacementStatus PLACED
detailed_placement
puts "Buffered the clock port with [$port_buffer getName]"

# Buffer each clock gate's output beside the gate
# An ICGx1 gate drives its branch's root buffer through up to 40 um of wire, with
# 260 ps of slew and 120 ps of delay at the slow corner. The gate itself stays as
# synthesized, so that the netlists still compare cell for cell.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gate_output [$inst findITerm GCLK]
    set branch_net [$gate_output getNet]
    if {$branch_net eq "NULL"} {
        continue
    }
    set gate_net [odb::dbNet_create $block "clknet_gate_out_$index"]
    $gate_net setSigType CLOCK
    $gate_output disconnect
    $gate_output connect $gate_net
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_gate_out_$index"]
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $branch_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr index
}
puts "Buffered the outputs of $index clock gates"
detailed_placement
