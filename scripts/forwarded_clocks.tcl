# ==============================================================================
# forwarded_clocks.tcl     Arrival of each forwarded clock at its port
# ==============================================================================

# Gives, at one corner in func mode, the late rising arrival of each forwarded
# clock at its ck_tsv_out port, with the SDC's derates. The integration notes,
# section 4.2, take their table from it and subtract sign-off's ck_tsv reference
# arrival.
# Usage: DEF=... SDC=constraints/func.sdc CORNER=SS [SPEF=...] OUT=<file> \
#        openroad -exit -no_splash scripts/forwarded_clocks.tcl

source [file join [file dirname [info script]] timing_views.tcl]

set out [open $::env(OUT) w]

proc late_rise {pin clock_name} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+)} $line -> clock early late]
            && $clock eq $clock_name && [string is double -strict $late]} {
            return $late
        }
    }
    error "no rising $clock_name arrival at [get_full_name $pin]"
}

for {set group 0} {$group < 4} {incr group} {
    set port [get_ports ck_tsv_out$group]
    if {![llength $port]} { error "no port ck_tsv_out$group" }
    set arrival [late_rise $port ck_tsv_out$group]
    puts $out [format "ck_tsv_out%d\t%.1f" $group $arrival]
}
close $out
puts "forwarded_clocks: done"
