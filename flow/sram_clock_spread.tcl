# ==============================================================================
# sram_clock_spread.tcl    SRAM clock buffers away from the SRAM row ends
# ==============================================================================

# Sourced as an edit list of the ECO stage. The clock tree stage puts each
# SRAM clock buffer beside the ck_core leaf buffer nearest the SRAM's clock
# pin, which can be the end of a row against the SRAM: the far end of the
# row's M1 rail from the straps. Run r24 found 3.13% of VDD drop there
# against 3%, at two SRAM clock buffers and a leaf buffer side by side. Each
# buffer moves sram_clock_offset um further from its SRAM's centre, and the
# ECO stage legalizes it and reroutes its nets.
set sram_clock_offset 6.0
foreach inst [$block getInsts] {
    if {![string match sram_clock* [$inst getName]]} continue
    set sram ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set sram [$iterm getInst] }
    }
    if {$sram eq ""} { error "ECO: [$inst getName] drives no SRAM" }
    lassign [$inst getLocation] x y
    set sram_box [$sram getBBox]
    set away_x [expr {$x - ([$sram_box xMin] + [$sram_box xMax]) / 2.0}]
    set away_y [expr {$y - ([$sram_box yMin] + [$sram_box yMax]) / 2.0}]
    set away [expr {max(hypot($away_x, $away_y), 1.0)}]
    set dbu [$block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x + $sram_clock_offset * $dbu * $away_x / $away)}] \
        [expr {round($y + $sram_clock_offset * $dbu * $away_y / $away)}]
    puts "ECO: [$inst getName] moved $sram_clock_offset um away from [$sram getName]"
}
