# ==============================================================================
# sram_clock_spread.tcl    Clock buffers away from the SRAM row ends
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

# Lane leaf buffers that legalization left at the end of a row against an
# SRAM, within row_end_gap um of it, move the same distance along the row,
# away from it. Run r31 found 3.26% of VSS drop against 3% at the leaf
# buffers of u_die0 read lanes 4 and 5, side by side at the east end of a row
# beside an SRAM. Moving every lane cell within 6 um of an SRAM (45 cells)
# brought the drop to 2.09%, but moved the offsets of their lanes and left
# 232 pairs outside the window at SS against 76, so only the cells at the
# row end move. Lane gates stay: moved 6 um from their 33 or 34 registers,
# they raised the clock pin slew at TT to 66.1 ps in run r33, over
# sign-off's 60 ps. A moved cell is legalized.
set row_end_gap 3.0
set dbu [$block getDbUnitsPerMicron]
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match lane_leaf_* $name]} continue
    set box [$inst getBBox]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set shift 0
    foreach sram $srams {
        set sram_box [$sram getBBox]
        if {$middle_y < [$sram_box yMin] || $middle_y > [$sram_box yMax]} continue
        set gap_east [expr {[$sram_box xMin] - [$box xMax]}]
        set gap_west [expr {[$box xMin] - [$sram_box xMax]}]
        if {$gap_east >= 0 && $gap_east < $row_end_gap * $dbu} { set shift -1 }
        if {$gap_west >= 0 && $gap_west < $row_end_gap * $dbu} { set shift 1 }
    }
    if {!$shift} continue
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($x + $shift * $sram_clock_offset * $dbu)}] $y
    puts "ECO: $name moved $sram_clock_offset um along its row, away from an SRAM"
}
