# Views of the final database for integration: the LEF abstract (VIEWS_LEF) or the Liberty
# timing model of one corner (VIEWS_CORNER)

# LEF abstract
if {[info exists ::env(VIEWS_LEF)]} {
    read_db $::env(VIEWS_ODB)
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
    exit
}

# Timing model, one corner per session. With several corners loaded the model of the fast
# corner would take the clock-to-output of the slow one.
source [file join [file dirname [info script]] corner_libs.tcl]
set corner $::env(VIEWS_CORNER)
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The function constraints without their driving cells: write_timing_model counts a port's
# driving cell into every arc from that port, so that an integrator who drives the ports from
# its own cells would count the driver twice and read hold at the chip's inputs better than it is.
set source [open $::env(VIEWS_SDC)]
set text [read $source]
close $source
set kept {}
set dropped 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped == 0} {
    error "write_views: $::env(VIEWS_SDC) has no set_driving_cell line to leave out"
}
set views_sdc [file join [file dirname [file dirname $::env(VIEWS_LIB)]] lib_$corner.sdc]
set sink [open $views_sdc w]
puts -nonewline $sink [join $kept "\n"]
close $sink
puts "write_views: $dropped set_driving_cell line(s) of $::env(VIEWS_SDC) left out ($views_sdc)"

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $views_sdc

write_timing_model -library_name madanga_$corner -cell_name madanga $::env(VIEWS_LIB)
