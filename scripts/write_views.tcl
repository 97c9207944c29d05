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

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name madanga_$corner -cell_name madanga $::env(VIEWS_LIB)
