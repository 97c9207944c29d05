# After global placement: the fences of flow/unit_fences.tcl go, then the scan chains are
# stitched by location (POST_GLOBAL_PLACE_TCL)

set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    incr released
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
if {$released != 4 || [llength [$block getRegions]] != 0} {
    utl::error FLW 983 "fences: $released groups released, [llength [$block getRegions]] regions left, expected 4 and 0"
}
utl::info FLW 984 "fences: 4 released after global placement"

# The placement blockages that flow/unit_fences.tcl lifted, as they were
if {![info exists ::madanga_lifted_blockages] || [llength $::madanga_lifted_blockages] == 0} {
    utl::error FLW 987 "fences: no lifted placement blockages to restore"
}
foreach saved $::madanga_lifted_blockages {
    lassign $saved x0 y0 x1 y1 soft
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    if {$soft} {
        $blockage setSoft
    }
}
utl::info FLW 988 "fences: [llength $::madanga_lifted_blockages] placement blockages restored"

source [file join [file dirname [info script]] scan_stitch.tcl]
