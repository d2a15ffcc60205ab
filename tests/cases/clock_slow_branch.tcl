# ==============================================================================
# clock_slow_branch.tcl    Layout edit that the clock reports must fail
# ==============================================================================

# Every buffer below the ck_tsv gate of die port 0 becomes a hold buffer, so
# that branch arrives late against ck_core and the other ck_tsv branches.
source [file join [file dirname [info script]] .. .. scripts timing_views.tcl]

set block [ord::get_db_block]
set slow  [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set nets  [list [[[$block findInst u_die0.u_tsv_gate.u_cell] findITerm GCLK] getNet]]
set swapped 0
while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            $inst swapMaster $slow
            lappend nets [[$inst findITerm Y] getNet]
            incr swapped
        }
    }
}
if {!$swapped} { error "no buffer below u_die0.u_tsv_gate.u_cell" }
puts "clock_slow_branch: $swapped buffers swapped"
write_def $::env(OUT)
