# The router's own check of the routed layout that the ECO stage starts from (flow/eco.mk)
#
# ECO_BASE_ODB names the database and ECO_BASE_DRC the marker report to write. On flow_1039 the
# router's checker reads 79 Metal2 spacing markers on that layout, each on a single clock net
# with the tree's non-default rule (0.4 um wires jogged by 0.24 um), although the routing step
# ended with none and sign-off's DRC on the GDS reads none. An ECO route reworks every region
# that holds a marker, so flow/eco.tcl routes the nets named here again from their guides.

foreach name {ECO_BASE_ODB ECO_BASE_DRC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "eco_base_drc: $name is not set"
        exit 1
    }
}
if {![file readable $::env(ECO_BASE_ODB)]} {
    puts "eco_base_drc: no database $::env(ECO_BASE_ODB)"
    exit 1
}
file delete $::env(ECO_BASE_DRC)
read_db $::env(ECO_BASE_ODB)
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
drt::check_drc -output_file $::env(ECO_BASE_DRC)
if {![file exists $::env(ECO_BASE_DRC)]} {
    puts "eco_base_drc: the router wrote no report"
    exit 1
}
set stream [open $::env(ECO_BASE_DRC)]
set count [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "eco_base_drc: $count router markers on [file tail $::env(ECO_BASE_ODB)]"
exit 0
