# ==============================================================================
# eco_hold_buffers.tcl     ECO edit list that takes out hold buffers
# ==============================================================================

# Every hold buffer between pass_west and the first six pass-through flops
# that have two or more is bypassed and deleted. Those paths then miss hold,
# and the ECO stage must repair and reroute them.
set block   [ord::get_db_block]
set flops   0
set deleted 0

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

for {set bit 0} {$bit < 288 && $flops < 6} {incr bit} {
    set flop [$block findInst "u_pass.stage_west\[$bit\]\$_DFF_P_"]
    if {$flop eq "NULL"} { error "no pass-through flop for bit $bit" }

    # Hold buffers on the way back to the input buffer
    set buffers {}
    set net [[$flop findITerm D] getNet]
    while {[set driver [net_driver $net]] ne "NULL" && [$driver findITerm A] ne "NULL"} {
        if {[string match hold* [$driver getName]]} { lappend buffers $driver }
        set net [[$driver findITerm A] getNet]
    }
    if {[llength $buffers] < 2} { continue }

    # Loads of each buffer move to its input net
    foreach buffer $buffers {
        set input  [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        if {[llength [$output getBTerms]]} { error "[$buffer getName] drives a port" }
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $buffer} { continue }
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr deleted
    }
    incr flops
}
if {$flops < 6} { error "only $flops pass-through flops have two hold buffers" }
puts "eco_hold_buffers: $deleted hold buffers deleted ahead of $flops flops"
