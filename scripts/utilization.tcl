# Utilization of the placed core against the start target (OpenROAD)
#
# UTILIZATION_ODB names the database. Standard cells and SRAMs count, filler and pads do not.

set start_target 52.0

if {[catch {
    if {![info exists ::env(UTILIZATION_ODB)] || ![file readable $::env(UTILIZATION_ODB)]} {
        error "UTILIZATION_ODB does not name a readable database"
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $::env(UTILIZATION_ODB)
    set block [[$database getChip] getBlock]
    set micron [expr {double([$block getDbUnitsPerMicron])}]

    set core [$block getCoreArea]
    set core_area [expr {[$core dx] / $micron * [$core dy] / $micron}]
    if {$core_area <= 0} {
        error "the core area is empty"
    }

    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {![$master isBlock] && (![$master isCore] || $type eq "CORE_SPACER")} {
            continue
        }
        if {![$inst isPlaced]} {
            incr unplaced
            continue
        }
        set area [expr {[$master getWidth] / $micron * [$master getHeight] / $micron}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    if {$unplaced > 0} {
        error "$unplaced cells are not placed"
    }
    if {$cells == 0} {
        error "no standard cells in the core"
    }
} message]} {
    puts "utilization FAIL: the check could not run: $message"
    exit 1
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "info  %s: %d cells %.0f um2, SRAMs %.0f um2, core %.0f um2" \
    [file tail $::env(UTILIZATION_ODB)] $cells $cell_area $macro_area $core_area]
puts [format "utilization_pct %.2f start target %.0f (%+.2f points)" \
    $utilization $start_target [expr {$utilization - $start_target}]]
exit 0
